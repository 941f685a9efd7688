// Fabric model of one engine of the pair, with local memory and pushes passed on to the link
module cre_pair_fabric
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
  output logic         req_credit,
  output logic         req_done,
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  output logic         rtn_valid,
  output logic [6:0]   rtn_tag,
  output logic [511:0] rtn_data,
  input  logic         rtn_credit,
  output logic         push_valid,
  output logic [6:0]   push_tag,
  output logic [511:0] push_data,
  input  logic         push_delivered
);

  localparam int REQUEST_CREDITS = 16;
  localparam int RETURN_CREDITS = 8;
  localparam int MAX_UNREPORTED = 511;

  // The first request credit goes out this many edges after rst_n is seen high
  localparam int CREDIT_START_EDGE = 4;

  // Settings
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  int return_latency_min = 4;
  int return_latency_max = 16;
  int reorder_percent = 50;
  int done_delay_min = 2;
  int done_delay_max = 8;
  bit corrupt_enable = 0;
  beat_addr_t corrupt_addr = 0;

  // Statistics
  int reads = 0;
  int local_writes = 0;
  int pushes = 0;
  int most_pushes_undelivered = 0;
  int dones = 0;
  int last_done_cycle = 0;

  int errors = 0;
  string first_error;

  typedef struct {
    bit [6:0] tag;
    beat_addr_t addr;
    int ready;
  } read_t;

  int cycle = 0;
  int high_edges = 0;
  int engine_credits = 0;
  int initial_left = 0;
  int credit_due[$];
  int return_credits = 0;
  read_t outstanding[$];
  bit tag_busy[128];
  int push_serials[$];
  bit push_next = 0;
  push_t push_out;
  int done_queue[$];
  int done_ready[int];
  int write_serial = 0;
  beat_t memory[beat_addr_t];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: %s fabric: %s", cycle, engine_name(ENGINE), message);
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic beat_t read_memory(beat_addr_t addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return initial_beat(ENGINE, addr);
  endfunction

  function automatic void port_reset();
    engine_credits = 0;
    initial_left = 0;
    credit_due.delete();
    return_credits = 0;
    outstanding.delete();
    for (int t = 0; t < 128; t++) begin
      tag_busy[t] = 0;
    end
    push_serials.delete();
    push_next = 0;
    done_queue.delete();
    done_ready.delete();
  endfunction

  initial begin
    req_credit = 0;
    req_done = 0;
    rtn_valid = 0;
    rtn_tag = 0;
    rtn_data = 0;
    push_valid = 0;
    push_tag = 0;
    push_data = 0;
    port_reset();
  end

  always @(negedge rst_n) begin
    port_reset();
  end

  always @(posedge clk) begin
    bit live;
    bit drive_credit;
    bit drive_done;
    bit drive_return;
    read_t chosen;

    cycle++;
    high_edges = rst_n ? high_edges + 1 : 0;
    live = rst_n && high_edges > CREDIT_START_EDGE;
    drive_credit = 0;
    drive_done = 0;
    drive_return = 0;
    push_next = 0;

    if (live) begin
      // A push is performed once the link has handed it to the peer's port
      if (push_delivered === 1'b1) begin
        if (push_serials.size() == 0) begin
          fail("link delivered a push that was never sent");
        end else begin
          done_ready[push_serials.pop_front()] = cycle + 1;
        end
      end

      // New request
      if (wr_valid !== (req_valid & req_write)) begin
        fail("wr_valid differs from req_valid & req_write");
      end
      if (req_valid === 1'b1) begin
        if (engine_credits <= 0) begin
          fail("request sent with no request credit");
        end
        engine_credits--;
        if (req_addr[5:0] != 0) begin
          fail($sformatf("request address 0x%016h not beat aligned", req_addr));
        end
        if (req_write) begin
          done_queue.push_back(write_serial);
          if (done_queue.size() > MAX_UNREPORTED) begin
            fail($sformatf("%0d writes sent and not reported", done_queue.size()));
          end
          credit_due.push_back(cycle + pick(credit_delay_min, credit_delay_max));
          if (req_peer) begin
            push_next = 1;
            push_out = '{tag: req_tag, data: wr_data};
            push_serials.push_back(write_serial);
            done_ready[write_serial] = -1;
            pushes++;
            if (push_serials.size() > most_pushes_undelivered) begin
              most_pushes_undelivered = push_serials.size();
            end
          end else begin
            if (req_tag != 0) begin
              fail($sformatf("local write with tag %0d", req_tag));
            end
            memory[req_addr[63:6]] = wr_data;
            done_ready[write_serial] = cycle + pick(done_delay_min, done_delay_max);
            local_writes++;
          end
          write_serial++;
        end else begin
          if (req_peer) begin
            fail("read with req_peer 1");
          end
          if (tag_busy[req_tag]) begin
            fail($sformatf("read tag %0d reused before its return", req_tag));
          end
          tag_busy[req_tag] = 1;
          outstanding.push_back('{tag: req_tag, addr: req_addr[63:6],
                                  ready: cycle + pick(return_latency_min, return_latency_max)});
          credit_due.push_back(cycle + pick(credit_delay_min, credit_delay_max));
          reads++;
        end
      end

      if (req_credit) begin
        engine_credits++;
        if (engine_credits > REQUEST_CREDITS) begin
          fail("more than 16 request credits granted");
        end
      end
      if (rtn_credit === 1'b1) begin
        return_credits++;
        if (return_credits > RETURN_CREDITS) begin
          fail("more than 8 read-return credits held by the fabric");
        end
      end
      if (rtn_valid) begin
        tag_busy[rtn_tag] = 0;
      end

      // Request credit to grant
      if (initial_left > 0) begin
        drive_credit = 1;
        initial_left--;
      end else begin
        for (int i = 0; i < credit_due.size(); i++) begin
          if (credit_due[i] <= cycle) begin
            credit_due.delete(i);
            drive_credit = 1;
            break;
          end
        end
      end

      // Writes performed, in the order sent
      if (done_queue.size() > 0) begin
        int ready;
        ready = done_ready[done_queue[0]];
        if (ready >= 0 && ready <= cycle) begin
          done_ready.delete(done_queue.pop_front());
          drive_done = 1;
          dones++;
          last_done_cycle = cycle + 1;
        end
      end

      // Next return beat
      if (return_credits > 0) begin
        int candidates[$];
        candidates.delete();
        for (int i = 0; i < outstanding.size(); i++) begin
          if (outstanding[i].ready <= cycle) begin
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
          return_credits--;
          drive_return = 1;
        end
      end
    end else if (rst_n && high_edges == CREDIT_START_EDGE) begin
      port_reset();
      initial_left = REQUEST_CREDITS - 1;
      drive_credit = 1;
    end

    #(100ps);
    req_credit = drive_credit;
    req_done = drive_done;
    rtn_valid = drive_return;
    if (drive_return) begin
      rtn_tag = chosen.tag;
      rtn_data = read_memory(chosen.addr);
      // Bad data on purpose, to see the result check fail
      if (corrupt_enable && chosen.addr == corrupt_addr) begin
        rtn_data[0] = ~rtn_data[0];
      end
    end
    push_valid = push_next;
    if (push_next) begin
      push_tag = push_out.tag;
      push_data = push_out.data;
    end
  end

  function automatic bit idle();
    return outstanding.size() == 0 && done_queue.size() == 0 && push_serials.size() == 0;
  endfunction

  function automatic int credits_due();
    return initial_left + credit_due.size();
  endfunction

endmodule
