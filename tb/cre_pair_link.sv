// Link layer from one engine's pushes to the other engine's peer receive port
module cre_pair_link
  import cre_tb_pkg::*;
  import cre_pair_pkg::*;
#(
  parameter int SENDER = ENGINE_X,
  parameter int LATENCY = 3
) (
  input  logic         clk,
  input  logic         sender_rst_n,
  input  logic         receiver_rst_n,
  input  logic         push_valid,
  input  logic [6:0]   push_tag,
  input  logic [511:0] push_data,
  output logic         push_delivered,
  output logic         push_credit,
  output logic         prx_valid,
  output logic [4:0]   prx_chunk,
  output logic [1:0]   prx_beat,
  output logic [511:0] prx_data,
  input  logic         prx_credit
);

  localparam int BUFFER_BEATS = 64;

  // The sender ignores push credits until it takes transfers
  localparam int SENDER_START_EDGE = 4;

  typedef struct {
    push_t push;
    int arrival;
  } flight_t;

  // Settings
  int credit_latency_min = 1;
  int credit_latency_max = 8;
  int stall_percent = 0;

  int cycle = 0;
  int sender_edges = 0;
  int credit_due[$];
  int receiver_credits = 0;
  int push_credits_given = 0;
  int pushes_taken = 0;
  flight_t buffer[$];
  int last_chunk = -1;

  // Statistics over the run, kept across resets
  int credits_granted = 0;
  int beats_taken = 0;
  int beats_delivered = 0;
  int most_beats_buffered = 0;
  int most_credits_held = 0;

  int errors = 0;
  string first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: link from %s: %s", cycle, engine_name(SENDER), message);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  // A core reset of either engine empties the link in both directions
  function automatic void link_reset();
    credit_due.delete();
    receiver_credits = 0;
    push_credits_given = 0;
    pushes_taken = 0;
    buffer.delete();
    last_chunk = -1;
  endfunction

  initial begin
    push_delivered = 0;
    push_credit = 0;
    prx_valid = 0;
    prx_chunk = 0;
    prx_beat = 0;
    prx_data = 0;
    link_reset();
  end

  always @(negedge sender_rst_n or negedge receiver_rst_n) begin
    link_reset();
  end

  always @(posedge clk) begin
    bit deliver;
    bit forward;
    flight_t head;
    int held;

    cycle++;
    sender_edges = sender_rst_n ? sender_edges + 1 : 0;
    deliver = 0;
    forward = 0;
    if (sender_rst_n && receiver_rst_n) begin
      if (prx_credit === 1'b1) begin
        credit_due.push_back(cycle + pick(credit_latency_min, credit_latency_max));
        receiver_credits++;
        credits_granted++;
      end

      // Every push is taken at once
      if (push_valid === 1'b1) begin
        if (pushes_taken >= push_credits_given) begin
          fail($sformatf("push of chunk %0d beat %0d with no push credit (%0d pushes on %0d credits)",
                         push_tag[6:2], push_tag[1:0], pushes_taken + 1, push_credits_given));
        end
        pushes_taken++;
        // A peer restart takes the numbers back to 0
        if (last_chunk >= 0 && push_tag[6:2] != 5'(last_chunk) && push_tag[6:2] != 5'(last_chunk + 1) &&
            push_tag != 0) begin
          fail($sformatf("push of chunk %0d after chunk %0d", push_tag[6:2], last_chunk));
        end
        last_chunk = int'(push_tag[6:2]);
        buffer.push_back('{push: '{tag: push_tag, data: push_data}, arrival: cycle + LATENCY});
        beats_taken++;
        if (buffer.size() > BUFFER_BEATS) begin
          fail($sformatf("%0d beats buffered, more than %0d", buffer.size(), BUFFER_BEATS));
        end
        if (buffer.size() > most_beats_buffered) begin
          most_beats_buffered = buffer.size();
        end
      end

      if (buffer.size() > 0 && buffer[0].arrival <= cycle && int'($urandom_range(99)) >= stall_percent) begin
        if (receiver_credits <= 0) begin
          fail("beat to deliver with no peer credit of the receiver");
        end
        receiver_credits--;
        head = buffer.pop_front();
        deliver = 1;
        beats_delivered++;
      end

      // One push credit a cycle, each peer credit once
      if (sender_edges > SENDER_START_EDGE) begin
        for (int i = 0; i < credit_due.size(); i++) begin
          if (credit_due[i] <= cycle) begin
            credit_due.delete(i);
            forward = 1;
            push_credits_given++;
            break;
          end
        end
      end
      held = push_credits_given - pushes_taken;
      if (held > most_credits_held) begin
        most_credits_held = held;
      end
    end

    #(100ps);
    push_credit = forward;
    push_delivered = deliver;
    prx_valid = deliver;
    if (deliver) begin
      prx_chunk = head.push.tag[6:2];
      prx_beat = head.push.tag[1:0];
      prx_data = head.push.data;
    end
  end

  function automatic bit idle();
    return buffer.size() == 0 && credit_due.size() == 0;
  endfunction

endmodule
