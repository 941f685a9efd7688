// Fabric model: request credits, local memory reads and the request port rules
module cre_fabric_model
  import cre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic         req_peer,
  input  logic [63:0]  req_addr,
  input  logic [6:0]   req_tag,
  output logic         req_credit,
  output logic         req_done,
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  output logic         rtn_valid,
  output logic [6:0]   rtn_tag,
  output logic [511:0] rtn_data,
  input  logic         rtn_credit
);

  // Settings, changed by the tests
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  bit credit_hold = 0;
  bit initial_hold = 0;      // the 16 credits of a reset wait until this is 0
  int grant_budget = -1;     // credits left to grant, -1 for no limit
  bit return_hold = 0;
  int return_latency_min = 4;
  int return_latency_max = 12;
  int reorder_percent = 50;
  int return_idle_percent = 0;
  int done_delay_min = 20;
  int done_delay_max = 60;
  bit done_hold = 0;
  bit done_at_limit = 0;     // report early rather than pass the outstanding write limit
  int release_skew = 0;
  int late_reads[beat_addr_t];

  // Statistics
  int requests = 0;
  int reads = 0;
  int writes = 0;
  int returns = 0;
  int most_unreported = 0;

  int errors = 0;
  string first_error;

  typedef struct {
    bit [6:0] tag;
    beat_addr_t addr;
    int ready;
  } read_t;

  typedef struct {
    int due;
    bit local_write;
    beat_addr_t addr;
    beat_t data;
  } write_t;

  int cycle = 0;
  int low_edges = 0;
  int high_edges = 0;
  int engine_credits = 0;
  int initial_left = 0;
  int returned_credits = 0;
  int credit_due[$];
  read_t outstanding[$];
  bit tag_busy[128];
  int tag_free_at[128];
  int fabric_return_credits = 0;
  int return_credit_due[$];
  int initial_return_credits = 0;
  write_t unreported[$];
  int ignored_return_credits = 0;
  int e2_cycle = 0;
  int first_request_credit = -1;
  int first_return_credit = -1;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: fabric: %s", cycle, message);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  // The router's end of the port resets with rst_n
  function automatic void port_reset();
    engine_credits = 0;
    initial_left = 0;
    returned_credits = 0;
    credit_due.delete();
    outstanding.delete();
    for (int t = 0; t < 128; t++) begin
      tag_busy[t] = 0;
      tag_free_at[t] = 0;
    end
    fabric_return_credits = 0;
    return_credit_due.delete();
    initial_return_credits = 0;
    unreported.delete();
  endfunction

  initial begin
    req_credit = 0;
    req_done = 0;
    rtn_valid = 0;
    rtn_tag = 0;
    rtn_data = 0;
    port_reset();
  end

  always @(negedge rst_n) begin
    port_reset();
    req_credit <= 0;
    req_done <= 0;
    rtn_valid <= 0;
  end

  always @(posedge clk) begin
    bit live;
    bit own_live;
    bit request;
    bit drive_credit;
    bit drive_done;
    bit drive_return;
    read_t chosen;

    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      if (high_edges < 10) begin
        high_edges++;
      end
    end
    // The engine leaves reset at E2 and the router's end release_skew edges later
    live = rst_n && high_edges >= 3;
    own_live = rst_n && high_edges >= 3 + release_skew;
    if (!own_live) begin
      port_reset();
    end
    if (rst_n && high_edges == 2) begin
      e2_cycle = cycle;
      first_request_credit = -1;
      first_return_credit = -1;
    end
    if (live && rtn_credit === 1'b1 && first_return_credit < 0) begin
      first_return_credit = cycle - e2_cycle;
    end

    // Quiet outputs in reset
    if ((!rst_n && low_edges >= RESET_QUIET_EDGE) || (rst_n && high_edges <= 2)) begin
      if (req_valid !== 1'b0 || wr_valid !== 1'b0 || rtn_credit !== 1'b0) begin
        fail($sformatf("req_valid %b, wr_valid %b, rtn_credit %b while the engine is in reset",
                       req_valid, wr_valid, rtn_credit));
      end
    end

    drive_credit = 0;
    drive_done = 0;
    drive_return = 0;
    if (live) begin
      if (wr_valid !== (req_valid & req_write)) begin
        fail("wr_valid differs from req_valid & req_write");
      end
      if (high_edges < 2 + FIRST_CREDIT_CYCLE && rtn_credit === 1'b1) begin
        fail($sformatf("rtn_credit in cycle E2+%0d, before E2+%0d", high_edges - 2, FIRST_CREDIT_CYCLE));
      end
    end
    if (!own_live && rst_n && rtn_credit === 1'b1) begin
      ignored_return_credits++;
    end
    if (own_live) begin
      request = req_valid === 1'b1;

      // Request credits
      if (request) begin
        requests++;
        if (engine_credits <= 0) begin
          fail("request sent with no request credit");
        end
        engine_credits--;
        credit_due.push_back(cycle + pick(credit_delay_min, credit_delay_max));
        if (req_addr[5:0] != 0) begin
          fail($sformatf("request address 0x%016h not beat aligned", req_addr));
        end
        if (req_write) begin
          write_t write;
          writes++;
          write.local_write = !req_peer;
          write.addr = req_addr[63:6];
          write.data = wr_data;
          if (unreported.size() > 0 && unreported[$].due >= cycle + done_delay_min) begin
            write.due = unreported[$].due + 1;
          end else begin
            write.due = cycle + pick(done_delay_min, done_delay_max);
          end
          unreported.push_back(write);
          // A report in this cycle was taken off the list an edge ago, but
          // the write of this cycle counts ahead of it
          if (unreported.size() + int'(req_done) > most_unreported) begin
            most_unreported = unreported.size() + int'(req_done);
          end
          if (unreported.size() + int'(req_done) > MAX_UNREPORTED_WRITES) begin
            fail($sformatf("%0d writes sent and not yet reported", unreported.size() + int'(req_done)));
          end
          if (!req_peer && req_tag != 0) begin
            fail($sformatf("local write with tag %0d", req_tag));
          end
        end else begin
          reads++;
          if (req_peer) begin
            fail("read with req_peer 1");
          end
          if (tag_busy[req_tag] || cycle < tag_free_at[req_tag]) begin
            fail($sformatf("read tag %0d reused before its return was staged", req_tag));
          end
          tag_busy[req_tag] = 1;
          outstanding.push_back('{tag: req_tag, addr: req_addr[63:6],
                                  ready: cycle + pick(return_latency_min, return_latency_max)});
          if (late_reads.exists(req_addr[63:6])) begin
            outstanding[$].ready += late_reads[req_addr[63:6]];
            late_reads.delete(req_addr[63:6]);
          end
        end
      end
      if (req_credit) begin
        engine_credits++;
        if (engine_credits > 16) begin
          fail("fabric granted more than 16 request credits");
        end
      end

      // Read-return credits, fixed at six cycles after the beat
      if (rtn_valid) begin
        return_credit_due.push_back(cycle + RETURN_CREDIT_LATENCY);
        tag_free_at[rtn_tag] = cycle + RETURN_CREDIT_LATENCY;
        tag_busy[rtn_tag] = 0;
      end
      if (return_credit_due.size() > 0 && return_credit_due[0] == cycle) begin
        void'(return_credit_due.pop_front());
        read_return_latency : assert (rtn_credit === 1'b1)
          else fail("read-return latency: no rtn_credit six cycles after a return beat");
      end else if (rtn_credit === 1'b1) begin
        initial_return_credits++;
        if (initial_return_credits > 8) begin
          fail("rtn_credit beyond the 8 initial credits and one per return");
        end
      end
      if (rtn_credit === 1'b1) begin
        fabric_return_credits++;
      end

      // Request credits to grant
      for (int i = credit_due.size() - 1; i >= 0; i--) begin
        if (credit_due[i] <= cycle) begin
          credit_due.delete(i);
          returned_credits++;
        end
      end
      if (initial_left > 0 && !initial_hold) begin
        drive_credit = 1;
        initial_left--;
      end else if (!credit_hold && grant_budget != 0 && returned_credits > 0) begin
        drive_credit = 1;
        returned_credits--;
        if (grant_budget > 0) begin
          grant_budget--;
        end
      end

      // Writes performed, reported in the order sent. A local write reaches
      // memory with its report, so later reads return the new beat. With
      // done_at_limit, a report goes out early when a write in the next
      // cycle would otherwise pass the limit.
      if (!done_hold && unreported.size() > 0 &&
          (unreported[0].due <= cycle || (done_at_limit && unreported.size() >= MAX_UNREPORTED_WRITES - 1))) begin
        if (unreported[0].local_write) begin
          memory_override[unreported[0].addr] = unreported[0].data;
        end
        void'(unreported.pop_front());
        drive_done = 1;
      end

      // Next return beat
      if (!return_hold && fabric_return_credits > 0 && outstanding.size() > 0 &&
          int'($urandom_range(99)) >= return_idle_percent) begin
        int candidates[$];
        candidates.delete();
        for (int i = 0; i < outstanding.size(); i++) begin
          if (outstanding[i].ready <= cycle + 1) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() > 0) begin
          int index;
          index = candidates[0];
          if (int'($urandom_range(99)) < reorder_percent) begin
            index = candidates[$urandom_range(candidates.size() - 1)];
          end
          chosen = outstanding[index];
          outstanding.delete(index);
          drive_return = 1;
          fabric_return_credits--;
          returns++;
        end
      end
    end
    if (own_live && high_edges == 1 + release_skew + FIRST_CREDIT_CYCLE) begin
      initial_left = 16;
      if (!initial_hold) begin
        initial_left = 15;
        drive_credit = 1;
      end
    end

    if (drive_credit && first_request_credit < 0) begin
      first_request_credit = cycle + 1 - e2_cycle;
    end

    // A reset in the last 100 ps has emptied the port, so nothing is sent
    #(100ps);
    if (!rst_n) begin
      drive_credit = 0;
      drive_done = 0;
      drive_return = 0;
    end
    req_credit = drive_credit;
    req_done = drive_done;
    rtn_valid = drive_return;
    if (drive_return) begin
      rtn_tag = chosen.tag;
      rtn_data = memory_beat(chosen.addr);
    end else begin
      rtn_tag = 7'(pick(0, 127));
    end
  end

  // A read-return credit that the engine owes in the given cycle
  function automatic bit return_credit_owed(int at_cycle);
    foreach (return_credit_due[i]) begin
      if (return_credit_due[i] == at_cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Outstanding work at the fabric, with every read-return credit back
  function automatic bit idle();
    return outstanding.size() == 0 && unreported.size() == 0 && return_credit_due.size() == 0;
  endfunction

endmodule
