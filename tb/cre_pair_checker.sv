// Result beats of one engine against the reference, local writes by address and pushes in stream order
module cre_pair_checker
  import cre_tb_pkg::*;
  import cre_pair_pkg::*;
#(
  parameter int ENGINE = ENGINE_X
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic         req_peer,
  input  logic [63:0]  req_addr,
  input  logic [6:0]   req_tag,
  input  logic [511:0] wr_data,
  input  logic         req_done,
  input  logic         prx_valid,
  input  logic         prx_push_credit
);

  localparam int HISTORY = 1 << 16;

  beat_t expected_local[beat_addr_t];
  int local_owner[beat_addr_t];
  bit written[beat_addr_t];
  push_t expected_push[$];
  int push_owner[$];

  // Writes of each descriptor not yet reported performed, in queue order.
  // COMPLETED counts from count_floor, the first descriptor after the last core reset.
  int unreported[$];
  int sent_owner[$];
  int count_floor = 0;

  // Push credits and pushes since the last core reset, and the credit count by cycle
  int push_credits = 0;
  int pushes = 0;
  int credits_by_cycle[HISTORY];
  int high_edges = 0;

  // Cycle after E2 of the first push credit since the last core reset
  int first_push_credit = -1;

  int local_beats = 0;
  int push_beats = 0;
  int peer_beats_in = 0;
  int cycle = 0;

  int errors = 0;
  string first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: %s result: %s", cycle, engine_name(ENGINE), message);
  endfunction

  function automatic void add_descriptor(int writes);
    unreported.push_back(writes);
  endfunction

  function automatic void expect_local(beat_addr_t addr, beat_t data, int owner);
    expected_local[addr] = data;
    local_owner[addr] = owner;
  endfunction

  function automatic void expect_push(bit [6:0] tag, beat_t data, int owner);
    expected_push.push_back('{tag: tag, data: data});
    push_owner.push_back(owner);
  endfunction

  // Descriptors that COMPLETED may count so far
  function automatic int completed_bound();
    int count;
    count = 0;
    while (count_floor + count < unreported.size() && unreported[count_floor + count] == 0) begin
      count++;
    end
    return count;
  endfunction

  // After a core reset, with every earlier descriptor completed
  function automatic void restart_count();
    count_floor = unreported.size();
    sent_owner.delete();
  endfunction

  function automatic int push_credits_held();
    return push_credits - pushes;
  endfunction

  // Beats of the outgoing chunk that starts at push index first
  function automatic int chunk_beats_at(int first);
    int beats;
    beats = 1;
    while (first + beats < expected_push.size() && beats < 4 &&
           expected_push[first + beats].tag[6:2] == expected_push[first].tag[6:2] &&
           expected_push[first + beats].tag[1:0] != 0) begin
      beats++;
    end
    return beats;
  endfunction

  // A chunk is written only with a push credit for each of its beats, the
  // last of them at least PUSH_CREDIT_LATENCY plus DRAIN_LATENCY cycles
  // ahead of its first beat.
  function automatic void check_push_credits();
    int released_by;
    int beats;
    if (pushes >= push_credits) begin
      fail($sformatf("push %0d sent with %0d push credits received", pushes + 1, push_credits));
    end
    if (req_tag[1:0] == 0 && push_beats < expected_push.size()) begin
      beats = chunk_beats_at(push_beats);
      released_by = cycle - DRAIN_LATENCY - PUSH_CREDIT_LATENCY;
      if (released_by > 0 && credits_by_cycle[released_by % HISTORY] < pushes + beats) begin
        fail($sformatf("chunk %0d of %0d beats written in cycle %0d with %0d of its push credits by cycle %0d",
                       req_tag[6:2], beats, cycle, credits_by_cycle[released_by % HISTORY] - pushes, released_by));
      end
    end
  endfunction

  always @(negedge rst_n) begin
    push_credits = 0;
    pushes = 0;
    first_push_credit = -1;
  end

  function automatic int local_expected();
    return expected_local.size();
  endfunction

  function automatic int push_expected();
    return expected_push.size();
  endfunction

  function automatic bit all_written();
    return local_beats == expected_local.size() && push_beats == expected_push.size();
  endfunction

  // First differing 32-bit word, for the message
  function automatic string first_difference(beat_t actual, beat_t expected);
    for (int w = 0; w < 16; w++) begin
      if (actual[32*w +: 32] !== expected[32*w +: 32]) begin
        return $sformatf("word %0d is 0x%08h, expected 0x%08h", w, actual[32*w +: 32], expected[32*w +: 32]);
      end
    end
    return "no difference";
  endfunction

  always @(posedge clk) begin
    beat_addr_t addr;

    cycle++;
    high_edges = rst_n ? high_edges + 1 : 0;
    if (rst_n) begin
      if (prx_valid === 1'b1) begin
        peer_beats_in++;
      end
      if (req_done === 1'b1) begin
        if (sent_owner.size() == 0) begin
          fail("req_done with no write to report");
        end else begin
          unreported[sent_owner.pop_front()]--;
        end
      end
      if (req_valid === 1'b1 && req_write === 1'b1) begin
        if (req_peer) begin
          check_push_credits();
          pushes++;
          if (push_beats >= expected_push.size()) begin
            fail($sformatf("push with tag 0x%02h beyond the outgoing stream", req_tag));
          end else begin
            sent_owner.push_back(push_owner[push_beats]);
            if (req_tag !== expected_push[push_beats].tag) begin
              fail($sformatf("push %0d carries chunk %0d beat %0d, expected chunk %0d beat %0d", push_beats,
                             req_tag[6:2], req_tag[1:0], expected_push[push_beats].tag[6:2],
                             expected_push[push_beats].tag[1:0]));
            end else if (wr_data !== expected_push[push_beats].data) begin
              fail($sformatf("push %0d (chunk %0d beat %0d): %s", push_beats, req_tag[6:2], req_tag[1:0],
                             first_difference(wr_data, expected_push[push_beats].data)));
            end
          end
          push_beats++;
        end else begin
          addr = req_addr[63:6];
          if (!expected_local.exists(addr)) begin
            fail($sformatf("local write to beat address 0x%0h, which no descriptor writes", addr));
          end else if (written.exists(addr)) begin
            fail($sformatf("second local write to beat address 0x%0h", addr));
          end else begin
            written[addr] = 1;
            sent_owner.push_back(local_owner[addr]);
            local_beats++;
            if (wr_data !== expected_local[addr]) begin
              fail($sformatf("local write to beat address 0x%0h: %s", addr,
                             first_difference(wr_data, expected_local[addr])));
            end
          end
        end
      end

      // Taken from the cycle after E2, and used from the cycle after that
      if (high_edges > 2 && prx_push_credit === 1'b1) begin
        push_credits++;
        if (first_push_credit < 0) begin
          first_push_credit = high_edges - 2;
        end
      end
    end
    credits_by_cycle[cycle % HISTORY] = push_credits;
  end

endmodule
