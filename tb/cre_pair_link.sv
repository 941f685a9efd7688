// Link layer from one engine's pushes to the other engine's peer receive port
module cre_pair_link
  import cre_tb_pkg::*;
  import cre_pair_pkg::*;
#(
  parameter int SENDER = ENGINE_X,
  parameter int BUFFER_BEATS = 4,
  parameter int LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [6:0]   push_tag,
  input  logic [511:0] push_data,
  output logic         push_take,
  output logic         prx_valid,
  output logic [4:0]   prx_chunk,
  output logic [1:0]   prx_beat,
  output logic [511:0] prx_data,
  input  logic         prx_credit
);

  typedef struct {
    push_t push;
    int arrival;
  } flight_t;

  int cycle = 0;
  int credits = 0;
  int credits_granted = 0;
  int beats_taken = 0;
  int beats_delivered = 0;
  flight_t buffer[$];
  int last_chunk = -1;

  int errors = 0;
  string first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: link from %s: %s", cycle, engine_name(SENDER), message);
  endfunction

  function automatic void link_reset();
    credits = 0;
    buffer.delete();
    last_chunk = -1;
  endfunction

  initial begin
    push_take = 0;
    prx_valid = 0;
    prx_chunk = 0;
    prx_beat = 0;
    prx_data = 0;
    link_reset();
  end

  always @(negedge rst_n) begin
    link_reset();
  end

  always @(posedge clk) begin
    bit deliver;
    flight_t head;

    cycle++;
    deliver = 0;
    if (rst_n) begin
      if (prx_credit === 1'b1) begin
        credits++;
        credits_granted++;
      end

      // A push is taken only against a peer credit already held
      if (push_take && push_valid === 1'b1) begin
        if (credits <= 0) begin
          fail("push taken with no peer credit");
        end
        credits--;
        if (last_chunk >= 0 && push_tag[6:2] != 5'(last_chunk) && push_tag[6:2] != 5'(last_chunk + 1)) begin
          fail($sformatf("push of chunk %0d after chunk %0d", push_tag[6:2], last_chunk));
        end
        last_chunk = int'(push_tag[6:2]);
        buffer.push_back('{push: '{tag: push_tag, data: push_data}, arrival: cycle + LATENCY});
        beats_taken++;
      end

      if (buffer.size() > 0 && buffer[0].arrival <= cycle) begin
        head = buffer.pop_front();
        deliver = 1;
        beats_delivered++;
      end
    end

    #(100ps);
    push_take = rst_n && credits > 0 && buffer.size() < BUFFER_BEATS;
    prx_valid = deliver;
    if (deliver) begin
      prx_chunk = head.push.tag[6:2];
      prx_beat = head.push.tag[1:0];
      prx_data = head.push.data;
    end
  end

  function automatic bit idle();
    return buffer.size() == 0;
  endfunction

endmodule
