// Self-checking top-level testbench of cre_top
module cre_tb;
  import cre_tb_pkg::*;
  import cre_ref_pkg::*;

  // Clocks and resets
  real period_ns = 0.909;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 1ns / 2) clk = ~clk;
    end
  end

  // hclk starts at an unrelated phase
  initial begin
    #(370ps);
    forever begin
      #(1ns) hclk = ~hclk;
    end
  end

  // Ports
  logic         req_valid;
  logic         req_write;
  logic         req_peer;
  logic [63:0]  req_addr;
  logic [6:0]   req_tag;
  logic         req_credit;
  logic         req_done;
  logic         wr_valid;
  logic [511:0] wr_data;
  logic         rtn_valid;
  logic [6:0]   rtn_tag;
  logic [511:0] rtn_data;
  logic         rtn_credit;
  logic         prx_valid;
  logic [4:0]   prx_chunk;
  logic [1:0]   prx_beat;
  logic [511:0] prx_data;
  logic         prx_credit;
  logic         prx_push_credit;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [11:0]  scan_out;

  // Single slave, so HREADY is the slave's own HREADYOUT
  assign ahb_ready = ahb_readyout;

  cre_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_peer        (req_peer),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_credit      (req_credit),
    .req_done        (req_done),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .rtn_valid       (rtn_valid),
    .rtn_tag         (rtn_tag),
    .rtn_data        (rtn_data),
    .rtn_credit      (rtn_credit),
    .prx_valid       (prx_valid),
    .prx_chunk       (prx_chunk),
    .prx_beat        (prx_beat),
    .prx_data        (prx_data),
    .prx_credit      (prx_credit),
    .prx_push_credit (prx_push_credit),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  cre_ahb_master u_ahb (
    .hclk         (hclk),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp)
  );

  // Reference corner sums, checked once at time 0
  cre_ref_check u_ref_check ();

  cre_fabric_model u_fabric (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_peer   (req_peer),
    .req_addr   (req_addr),
    .req_tag    (req_tag),
    .req_credit (req_credit),
    .req_done   (req_done),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .rtn_valid  (rtn_valid),
    .rtn_tag    (rtn_tag),
    .rtn_data   (rtn_data),
    .rtn_credit (rtn_credit)
  );

  cre_peer_model u_peer (
    .clk             (clk),
    .rst_n           (rst_n),
    .prx_valid       (prx_valid),
    .prx_chunk       (prx_chunk),
    .prx_beat        (prx_beat),
    .prx_data        (prx_data),
    .prx_credit      (prx_credit),
    .prx_push_credit (prx_push_credit),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_peer        (req_peer),
    .req_addr        (req_addr),
    .req_tag         (req_tag)
  );

  cre_scoreboard u_sb (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_peer        (req_peer),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_credit      (req_credit),
    .req_done        (req_done),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .rtn_valid       (rtn_valid),
    .rtn_tag         (rtn_tag),
    .rtn_credit      (rtn_credit),
    .prx_valid       (prx_valid),
    .prx_chunk       (prx_chunk),
    .prx_beat        (prx_beat),
    .prx_credit      (prx_credit),
    .prx_push_credit (prx_push_credit)
  );

  // Result and watchdog
  int errors = 0;
  string first_error;
  string test_name = "workload";
  real watchdog_us = 40.0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR %0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  function automatic int total_errors();
    return errors + u_ref_check.failures + u_fabric.errors + u_peer.errors + u_sb.errors + u_ahb.protocol_errors;
  endfunction

  function automatic string first_reason();
    if (errors > 0) return first_error;
    if (u_ref_check.failures > 0) return "reference corner sums";
    if (u_sb.errors > 0) return u_sb.first_error;
    if (u_fabric.errors > 0) return u_fabric.first_error;
    if (u_peer.errors > 0) return u_peer.first_error;
    return u_ahb.first_error;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("traffic: %0d requests (%0d reads, %0d writes), %0d returns, %0d peer beats in, %0d peer writes out",
             u_fabric.requests, u_fabric.reads, u_fabric.writes, u_fabric.returns, u_peer.beats_sent,
             u_peer.beats_received);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, total_errors(), first_reason());
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    // The completion count takes about 35 us of doorbells
    if (test_name == "peer_restart") begin
      watchdog_us = 80.0;
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    u_sb.describe_pending();
    finish_run();
  end

  always @(posedge clk) begin
    if (total_errors() - u_sb.timing_errors >= 20) begin
      finish_run();
    end
  end

  // Reset and descriptor helpers
  int issued = 0;
  int completed_offset = 0;
  bit [31:0] next_destination = 32'h4000_0000;

  task automatic release_hresetn();
    @(posedge hclk);
    #(200ps);
    hresetn = 1;
  endtask

  // rst_n falls at any point of a cycle and rises just after an edge of clk.
  // credit_owed tells whether rtn_credit was due in the cycle after the fall.
  task automatic assert_core_reset(output bit credit_owed);
    #($urandom_range(800) * 1ps);
    credit_owed = u_fabric.return_credit_owed(u_fabric.cycle + 2);
    rst_n = 0;
    core_epoch++;
    peer_override.delete();
    issued = 0;
    completed_offset = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(100ps);
    rst_n = 1;
  endtask

  // The doorbell of desc with its data phase in the first hclk cycle after
  // core_ready rises at the fourth edge that sees rst_n high, and its words
  // written while the core is still in reset
  task automatic ring_at_core_ready(descriptor_t desc);
    bit accepted;
    int high_edges;
    reg_write(REG_DESC0, control_word(desc));
    reg_write(REG_DESC1, desc.a);
    reg_write(REG_DESC2, desc.b);
    reg_write(REG_DESC3, desc.d);
    release_core_reset();
    high_edges = 0;
    while (high_edges < 3) begin
      @(posedge hclk);
      if (rst_n) begin
        high_edges++;
      end
    end
    #(200ps);
    u_ahb.ring(accepted, 1);
    if (!accepted) begin
      fail("doorbell in the first cycle after core_ready rose was refused");
    end else begin
      register_descriptor(desc);
    end
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    bit error;
    for (int i = 0; i < 50; i++) begin
      u_ahb.read(REG_STATUS, status, error);
      if (status[0]) begin
        return;
      end
    end
    fail("STATUS.core_ready never rose");
  endtask

  // Both resets fall before the first clock edge
  task automatic startup();
    #(100ps);
    rst_n = 0;
    hresetn = 0;
    repeat (6) @(posedge clk);
    release_hresetn();
    @(posedge clk);
    #(100ps);
    rst_n = 1;
    wait_core_ready();
  endtask

  function automatic void register_descriptor(descriptor_t desc);
    u_sb.add_descriptor(desc);
    issued++;
    if (desc.op == OP_PEER_RESTART) begin
      u_peer.restart_numbers();
    end
    if (has_traffic(desc)) begin
      for (int j = 0; j < chunk_count(desc.len); j++) begin
        if (desc.b_peer) begin
          u_peer.add_incoming(chunk_beats(desc.len, j));
        end
        if (desc.d_peer) begin
          u_peer.add_outgoing(chunk_beats(desc.len, j), {u_sb.base, desc.d} + 58'(4 * j));
        end
      end
    end
  endfunction

  // One process rings every doorbell, so that the scoreboard code is built once
  descriptor_t submit_desc;
  bit submit_busy = 0;
  bit submit_accepted = 0;

  task automatic submit(descriptor_t desc, output bit accepted);
    while (submit_busy) @(posedge hclk);
    submit_desc = desc;
    submit_busy = 1;
    wait (!submit_busy);
    accepted = submit_accepted;
  endtask

  initial forever begin
    bit word_error;
    wait (submit_busy);
    u_ahb.doorbell(submit_desc, submit_accepted, word_error);
    if (word_error) begin
      fail("ERROR response to a descriptor word write");
    end
    if (submit_accepted) begin
      register_descriptor(submit_desc);
    end
    submit_busy = 0;
  end

  task automatic expect_submit(descriptor_t desc);
    bit accepted;
    submit(desc, accepted);
    if (!accepted) begin
      fail($sformatf("doorbell refused with %0d descriptors outstanding", u_sb.queued() - u_sb.completed_in_order()));
    end
  endtask

  function automatic bit [31:0] take_destination(int len);
    bit [31:0] d;
    d = next_destination;
    next_destination += 32'(len + 1 + $urandom_range(3));
    return d;
  endfunction

  function automatic bit [31:0] random_source();
    return 32'h1000_0000 | ($urandom & 32'h0FFF_FFFF);
  endfunction

  function automatic descriptor_t make_descriptor(int op, int fmt, bit b_peer, bit d_peer, int len,
                                                  bit wait_all = 0, bit fence = 0);
    descriptor_t desc;
    desc.op = 2'(op);
    desc.fmt = 2'(fmt);
    desc.b_peer = b_peer;
    desc.d_peer = d_peer;
    desc.wait_all = wait_all;
    desc.fence = fence;
    desc.len = 16'(len);
    desc.a = random_source();
    desc.b = random_source();
    desc.d = (op == OP_COPY || op == OP_REDUCE) ? take_destination(len) : $urandom;
    return desc;
  endfunction

  // DESC1[31:26] of a set-base is ignored, so it carries junk here
  function automatic descriptor_t make_set_base(bit [25:0] value);
    descriptor_t desc;
    desc = make_descriptor(OP_SET_BASE, 0, 0, 0, 0);
    desc.a = {6'(value >> 20) ^ 6'h2A, value};
    return desc;
  endfunction

  function automatic descriptor_t random_descriptor(int max_len, int peer_in_percent, int peer_out_percent);
    int op;
    op = $urandom_range(99) < 35 ? OP_COPY : OP_REDUCE;
    return make_descriptor(op, $urandom_range(3), $urandom_range(99) < peer_in_percent,
                           $urandom_range(99) < peer_out_percent, 1 + $urandom_range(max_len - 1));
  endfunction

  // Register access with the expected response
  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0, bit aligned = 0);
    bit error;
    u_ahb.write(addr, data, error, aligned);
    if (error != expect_error) begin
      fail($sformatf("write of 0x%03h: %s response", addr, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    u_ahb.read(addr, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of 0x%03h: %s response", addr, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data & mask, value & mask));
    end
  endtask

  // COMPLETED never counts a descriptor whose last write has not been seen
  task automatic check_completed_bound();
    bit [31:0] data;
    int bound;
    reg_read(REG_COMPLETED, data);
    bound = u_sb.completed_in_order() - completed_offset;
    if (int'(data[15:0]) > bound % 65536 && bound < 65536) begin
      fail($sformatf("COMPLETED reads %0d with only %0d descriptors done", data[15:0], bound));
    end
  endtask

  // COMPLETED read over and over while completed_watch is set. Each read
  // waits for an edge first, so that a doorbell queued for the bus in the
  // meantime goes ahead of it.
  bit completed_watch = 0;

  initial forever begin
    wait (completed_watch);
    @(posedge hclk);
    #(300ps);
    check_completed_bound();
  end

  // With the fabric's reports held, let descriptor writer send every write,
  // then check that descriptor waiting has not started and that COMPLETED
  // stops just short of the writer. The reports are then let go.
  task automatic check_held_reports(int writer, int waiting);
    bit [31:0] data;
    int waited;
    waited = 0;
    while (u_sb.writes_left_of(writer) > 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (u_sb.writes_left_of(writer) > 0) begin
      fail($sformatf("descriptor %0d still has %0d writes to send with the reports held",
                     writer, u_sb.writes_left_of(writer)));
    end
    repeat (100) @(posedge clk);
    if (u_sb.start_of(waiting) >= 0) begin
      fail($sformatf("descriptor %0d started in cycle %0d while the writes of descriptor %0d were unreported",
                     waiting, u_sb.start_of(waiting), writer));
    end
    reg_read(REG_COMPLETED, data);
    if (int'(data[15:0]) != writer - completed_offset) begin
      fail($sformatf("COMPLETED reads %0d with the writes of descriptor %0d unreported, expected %0d",
                     data[15:0], writer, writer - completed_offset));
    end
    u_fabric.done_hold = 0;
  endtask

  // Descriptors older through younger of the other ring have all finished
  // while descriptor older waits, so COMPLETED must stop just short of it
  task automatic check_completed_order(int older, int younger);
    bit [31:0] data;
    int waited;
    waited = 0;
    while (u_sb.done_of(younger) < 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    for (int j = older + 1; j <= younger; j++) begin
      if (u_sb.done_of(j) < 0) begin
        fail($sformatf("descriptor %0d not done while descriptor %0d waited", j, older));
        return;
      end
    end
    if (u_sb.done_of(older) >= 0) begin
      fail($sformatf("descriptor %0d finished before the younger ones, so the order is not tested", older));
      return;
    end
    repeat (12) @(posedge hclk);
    reg_read(REG_COMPLETED, data);
    if (int'(data[15:0]) != older - completed_offset) begin
      fail($sformatf("COMPLETED reads %0d with descriptor %0d waiting and %0d to %0d done, expected %0d",
                     data[15:0], older, older + 1, younger, older - completed_offset));
    end
    $display("COMPLETED %0d with descriptor %0d waiting for push credits and %0d to %0d done",
             data[15:0], older, older + 1, younger);
  endtask

  // Wait for every queued descriptor, then check ISSUED and COMPLETED
  task automatic wait_done(int timeout_cycles = 20000, int completed_low = -1);
    int waited;
    bit [31:0] data;
    int expected;
    waited = 0;
    while (!(u_sb.all_written() && u_fabric.idle() && u_peer.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("work not done after %0d cycles", timeout_cycles));
        u_sb.describe_pending();
        return;
      end
    end
    if (u_fabric.initial_return_credits != 8) begin
      fail($sformatf("%0d read-return credits granted after reset, expected 8", u_fabric.initial_return_credits));
    end
    if (u_fabric.fabric_return_credits != 8) begin
      fail($sformatf("fabric holds %0d read-return credits with no read outstanding, expected 8",
                     u_fabric.fabric_return_credits));
    end
    expect_register(REG_ISSUED, 32'(issued % 65536), 32'hFFFF);
    expected = u_sb.queued() - completed_offset;
    for (int i = 0; i < 40; i++) begin
      real asked_ns;
      asked_ns = $realtime / 1ns;
      reg_read(REG_COMPLETED, data);
      // The count reaches the register within 8 hclk cycles of the last write
      if (int'(data[15:0]) != expected % 65536 && completed_low < 0 && u_sb.last_has_traffic() &&
          asked_ns > u_sb.last_done_ns + 18.0) begin
        fail($sformatf("COMPLETED reads %0d more than 8 hclk cycles after the last write, expected %0d",
                       data[15:0], expected));
        return;
      end
      if (int'(data[15:0]) == expected % 65536 ||
          (completed_low >= 0 && int'(data[15:0]) >= completed_low && int'(data[15:0]) <= expected)) begin
        return;
      end
    end
    fail($sformatf("COMPLETED reads %0d, expected %0d", data[15:0], expected));
  endtask

  // Keep the queue busy without going past 132 outstanding
  task automatic feed(int count, int max_len, int peer_in_percent, int peer_out_percent, int outstanding = 60);
    for (int n = 0; n < count; n++) begin
      while (u_sb.queued() - u_sb.completed_in_order() >= outstanding) begin
        @(posedge clk);
      end
      expect_submit(random_descriptor(max_len, peer_in_percent, peer_out_percent));
      if (n % 16 == 15) begin
        check_completed_bound();
      end
    end
  endtask

  task automatic fabric_defaults();
    u_fabric.credit_delay_min = 1;
    u_fabric.credit_delay_max = 6;
    u_fabric.credit_hold = 0;
    u_fabric.return_latency_min = 4;
    u_fabric.return_latency_max = 24;
    u_fabric.reorder_percent = 50;
    u_fabric.return_idle_percent = 0;
    u_fabric.done_delay_min = 20;
    u_fabric.done_delay_max = 60;
    u_fabric.done_hold = 0;
    u_peer.delay_min = 1;
    u_peer.delay_max = 3;
    u_peer.hold = 0;
    u_peer.push_delay_min = 1;
    u_peer.push_delay_max = 4;
    u_peer.push_hold = 0;
  endtask

  // Element pairs of one width that hit every rounding and special case
  function automatic void corner_pairs(int exp_bits, int man_bits, ref bit [31:0] pairs_a[$], ref bit [31:0] pairs_b[$]);
    bit [31:0] sign;
    bit [31:0] inf;
    bit [31:0] qnan;
    bit [31:0] snan;
    bit [31:0] max_normal;
    bit [31:0] min_normal;
    bit [31:0] max_sub;
    bit [31:0] one;
    bit [31:0] one_ulp;
    bit [31:0] half_ulp_of_one;
    bit [31:0] half_ulp_of_max;
    int bias;
    bias = (1 << (exp_bits - 1)) - 1;
    sign = 32'(1) << (exp_bits + man_bits);
    inf = ((32'(1) << exp_bits) - 1) << man_bits;
    qnan = inf | (32'(1) << (man_bits - 1));
    snan = inf | 32'(1);
    max_normal = inf - 1;
    min_normal = 32'(1) << man_bits;
    max_sub = min_normal - 1;
    one = 32'(bias) << man_bits;
    one_ulp = one + 1;
    half_ulp_of_one = 32'(bias - man_bits - 1) << man_bits;
    half_ulp_of_max = 32'((1 << exp_bits) - 2 - man_bits - 1) << man_bits;
    pairs_a = '{qnan, one, snan, inf, inf, inf | sign, inf, 32'(1), max_sub, 32'(1), 0,
                sign, sign, max_normal, max_normal | sign, max_normal, one, one_ulp, one,
                one, min_normal, one | sign, max_sub | sign, half_ulp_of_one, 32'(3), qnan | sign,
                one_ulp | sign, max_normal, min_normal | sign, 32'(5), one, inf};
    pairs_b = '{one, snan, qnan | sign, inf | sign, inf, max_normal, 0, 32'(1), 32'(1), 32'(1) | sign, sign,
                sign, 0, max_normal, max_normal | sign, half_ulp_of_max, half_ulp_of_one, half_ulp_of_one,
                one_ulp | sign, 32'(1), 32'(1) | sign, max_sub, max_sub | sign, one, 32'(3) | sign, inf,
                half_ulp_of_one, max_normal | sign, min_normal, 32'(2), one, snan | sign};
  endfunction

  // Beats of corner pairs in one format, with random neighbours
  task automatic corner_beats(int fmt, int count, ref beat_t a_beats[$], ref beat_t b_beats[$]);
    bit [31:0] pairs_a[$];
    bit [31:0] pairs_b[$];
    int width;
    int elements;
    int n;
    width = (fmt == FMT_FP16 || fmt == FMT_BF16) ? 16 : 32;
    case (fmt)
      FMT_FP16: corner_pairs(5, 10, pairs_a, pairs_b);
      FMT_BF16: corner_pairs(8, 7, pairs_a, pairs_b);
      default: corner_pairs(8, 23, pairs_a, pairs_b);
    endcase
    elements = 512 / width;
    n = 0;
    for (int beat = 0; beat < count; beat++) begin
      beat_t a_beat;
      beat_t b_beat;
      a_beat = hash_beat(64'($urandom));
      b_beat = hash_beat(64'($urandom));
      for (int e = 0; e < elements; e++) begin
        if ((e + beat) % 3 != 2) begin
          if (width == 16) begin
            a_beat[16*e +: 16] = pairs_a[n % pairs_a.size()][15:0];
            b_beat[16*e +: 16] = pairs_b[n % pairs_b.size()][15:0];
          end else begin
            a_beat[32*e +: 32] = pairs_a[n % pairs_a.size()];
            b_beat[32*e +: 32] = pairs_b[n % pairs_b.size()];
          end
          if (n % 2 == 1 && width == 16) begin
            {a_beat[16*e +: 16], b_beat[16*e +: 16]} = {b_beat[16*e +: 16], a_beat[16*e +: 16]};
          end else if (n % 2 == 1) begin
            {a_beat[32*e +: 32], b_beat[32*e +: 32]} = {b_beat[32*e +: 32], a_beat[32*e +: 32]};
          end
          n++;
        end
      end
      a_beats.push_back(a_beat);
      b_beats.push_back(b_beat);
    end
  endtask

  // Reference spot checks from the format examples
  function automatic bit reference_agrees();
    /*verilator no_inline_task*/
    return ref_add_fp16(16'h3C00, 16'h3C00) == 16'h4000 && ref_add_fp16(16'h7BFF, 16'h7BFF) == 16'h7C00 &&
           ref_add_fp16(16'h0001, 16'h8001) == 16'h0000 && ref_add_fp16(16'h8000, 16'h8000) == 16'h8000 &&
           ref_add_fp32(32'h7F800000, 32'hFF800000) == 32'h7FC00000 &&
           ref_add_bf16(16'h7F81, 16'h3F80) == 16'h7FC0;
  endfunction

  // Kinds of element sum that the directed sums must reach in every lane
  // and path. Kinds 0 to 7 are NaNs and infinities, and kind 8 + n is a
  // finite sum whose adder counts n leading zeros (0 for a carry out).
  localparam int SPECIAL_KINDS = 8;
  localparam int SUM_KINDS = SPECIAL_KINDS + 26;

  // By format (FP32, FP16, BF16), path (wide, narrow), slice, lane and kind
  int sums_seen[3][2][4][4][SUM_KINDS];

  function automatic string kind_name(int kind);
    case (kind)
      0: return "NaN in A";
      1: return "NaN in B";
      2: return "+inf A and -inf B";
      3: return "-inf A and +inf B";
      4: return "+inf A, finite B";
      5: return "-inf A, finite B";
      6: return "finite A, +inf B";
      7: return "finite A, -inf B";
      default: return $sformatf("%0d leading zeros", kind - SPECIAL_KINDS);
    endcase
  endfunction

  // A finite sum is counted only with a normal result, because a subnormal
  // one takes its count from the exponent and not from the sum.
  function automatic int sum_kind(bit [31:0] a, bit [31:0] b, int exp_bits, int frac_bits);
    int max_exponent;
    bit sign_a;
    bit sign_b;
    int exponent_a;
    int exponent_b;
    bit [31:0] fraction_a;
    bit [31:0] fraction_b;
    bit [63:0] larger;
    bit [63:0] smaller;
    int exponent_larger;
    int distance;
    bit [63:0] aligned;
    bit [63:0] magnitude;
    int shift;

    max_exponent = (1 << exp_bits) - 1;
    sign_a = a[exp_bits + frac_bits];
    sign_b = b[exp_bits + frac_bits];
    exponent_a = int'(a >> frac_bits) & max_exponent;
    exponent_b = int'(b >> frac_bits) & max_exponent;
    fraction_a = a & ((32'd1 << frac_bits) - 32'd1);
    fraction_b = b & ((32'd1 << frac_bits) - 32'd1);

    // NaNs and infinities
    if (exponent_a == max_exponent && fraction_a != 0) return 0;
    if (exponent_b == max_exponent && fraction_b != 0) return 1;
    if (exponent_a == max_exponent && exponent_b == max_exponent) begin
      return sign_a == sign_b ? -1 : (sign_a ? 3 : 2);
    end
    if (exponent_a == max_exponent) return sign_a ? 5 : 4;
    if (exponent_b == max_exponent) return sign_b ? 7 : 6;

    // Exact sum with the larger significand's hidden bit at frac_bits + 32
    if (exponent_a == 0) exponent_a = 1;
    else fraction_a[frac_bits] = 1'b1;
    if (exponent_b == 0) exponent_b = 1;
    else fraction_b[frac_bits] = 1'b1;
    if (exponent_a > exponent_b || (exponent_a == exponent_b && fraction_a >= fraction_b)) begin
      exponent_larger = exponent_a;
      larger = 64'(fraction_a) << 32;
      smaller = 64'(fraction_b) << 32;
      distance = exponent_a - exponent_b;
    end else begin
      exponent_larger = exponent_b;
      larger = 64'(fraction_b) << 32;
      smaller = 64'(fraction_a) << 32;
      distance = exponent_b - exponent_a;
    end
    aligned = distance > 63 ? 64'd1 : smaller >> distance;
    if (distance <= 63 && (aligned << distance) != smaller) begin
      aligned[0] = 1'b1;
    end
    magnitude = sign_a == sign_b ? larger + aligned : larger - aligned;
    if (magnitude == 0) begin
      return -1;
    end
    shift = frac_bits + 32 - leading_one(magnitude);
    if (exponent_larger - shift < 1) begin
      return -1;
    end
    return SPECIAL_KINDS + shift + 1;
  endfunction

  function automatic bit [31:0] pack_float(bit negative, int exponent, bit [31:0] fraction, int exp_bits,
                                           int frac_bits);
    return (32'(negative) << (exp_bits + frac_bits)) | (32'(exponent) << frac_bits) |
           (fraction & ((32'd1 << frac_bits) - 32'd1));
  endfunction

  // Pairs of one format for every leading-zero count that a finite sum can
  // give, infinities against finite values and each other, and NaNs. Each
  // pair is also given with A and B swapped.
  function automatic void special_pairs(int exp_bits, int frac_bits, ref bit [31:0] pairs_a[$],
                                        ref bit [31:0] pairs_b[$]);
    bit [31:0] sign;
    bit [31:0] inf;
    bit [31:0] qnan;
    bit [31:0] snan;
    bit [31:0] max_normal;
    bit [31:0] one;
    bit [31:0] ones;
    int bias;
    int size;

    bias = (1 << (exp_bits - 1)) - 1;
    sign = 32'(1) << (exp_bits + frac_bits);
    inf = ((32'(1) << exp_bits) - 1) << frac_bits;
    qnan = inf | (32'(1) << (frac_bits - 1));
    snan = inf | 32'(1);
    max_normal = inf - 1;
    one = 32'(bias) << frac_bits;
    ones = (32'd1 << frac_bits) - 32'd1;
    pairs_a.delete();
    pairs_b.delete();

    // Finite sums for every count
    for (int count = 0; count <= frac_bits + 2; count++) begin
      int exponent;
      bit negative;
      bit [31:0] fraction_a;
      bit [31:0] fraction_b;
      bit [31:0] difference;
      exponent = bias - 3 + $urandom_range(6);
      negative = 1'($urandom_range(1));
      // A carry out, then no shift
      if (count == 0) begin
        pairs_a.push_back(pack_float(negative, exponent, $urandom, exp_bits, frac_bits));
        pairs_b.push_back(pack_float(negative, exponent, $urandom, exp_bits, frac_bits));
      end else if (count == 1) begin
        fraction_a = $urandom & (ones >> 1);
        pairs_a.push_back(pack_float(negative, exponent, fraction_a, exp_bits, frac_bits));
        pairs_b.push_back(pack_float(negative, exponent - 2 - $urandom_range(3), $urandom, exp_bits, frac_bits));

      // Equal exponents that cancel down to the count
      end else if (count <= frac_bits + 1) begin
        difference = (32'd1 << (frac_bits + 1 - count)) | ($urandom & ((32'd1 << (frac_bits + 1 - count)) - 32'd1));
        fraction_b = $urandom % ((32'd1 << frac_bits) - difference);
        fraction_a = fraction_b + difference;
        pairs_a.push_back(pack_float(negative, exponent, fraction_a, exp_bits, frac_bits));
        pairs_b.push_back(pack_float(!negative, exponent, fraction_b, exp_bits, frac_bits));

      // Half an ulp, from a power of two less the largest significand an exponent below
      end else begin
        pairs_a.push_back(pack_float(negative, exponent, 0, exp_bits, frac_bits));
        pairs_b.push_back(pack_float(!negative, exponent - 1, ones, exp_bits, frac_bits));
      end
    end

    // Infinities and NaNs
    // An infinity is also paired with the largest finite value of the other
    // sign, because that sum turns finite where the infinity is missed.
    pairs_a = {pairs_a, inf, inf | sign, inf, inf | sign, inf, inf, inf | sign, qnan, snan, qnan | sign};
    pairs_b = {pairs_b, max_normal | sign, max_normal, one, 32'(1), inf | sign, inf, inf | sign, one | sign,
               inf | sign, snan};

    size = pairs_a.size();
    for (int n = 0; n < size; n++) begin
      pairs_a.push_back(pairs_b[n]);
      pairs_b.push_back(pairs_a[n]);
    end
  endfunction

  // Element position e of beat j holds pair (j + e) mod the pair count, so
  // that every position gets every pair
  function automatic void store_pairs(descriptor_t desc, int width, ref bit [31:0] pairs_a[$],
                                      ref bit [31:0] pairs_b[$]);
    for (int j = 0; j < pairs_a.size(); j++) begin
      beat_t a_beat;
      beat_t b_beat;
      for (int e = 0; e < 512 / width; e++) begin
        int n;
        n = (j + e) % pairs_a.size();
        if (width == 16) begin
          a_beat[16*e +: 16] = pairs_a[n][15:0];
          b_beat[16*e +: 16] = pairs_b[n][15:0];
        end else begin
          a_beat[32*e +: 32] = pairs_a[n];
          b_beat[32*e +: 32] = pairs_b[n];
        end
      end
      memory_override[{26'd0, desc.a} + 58'(j)] = a_beat;
      memory_override[{26'd0, desc.b} + 58'(j)] = b_beat;
    end
  endfunction

  // One descriptor a format
  task automatic special_sums();
    descriptor_t descs[3];
    bit [31:0] pairs_a[$];
    bit [31:0] pairs_b[$];
    int exp_bits[3] = '{8, 5, 8};
    int frac_bits[3] = '{23, 10, 7};
    int fmts[3] = '{FMT_FP32, FMT_FP16, FMT_BF16};
    string names[3] = '{"fp32", "fp16", "bf16"};

    for (int f = 0; f < 3; f++) begin
      special_pairs(exp_bits[f], frac_bits[f], pairs_a, pairs_b);
      descs[f] = make_descriptor(OP_REDUCE, fmts[f], 0, 0, pairs_a.size());
      store_pairs(descs[f], f == 0 ? 32 : 16, pairs_a, pairs_b);
      expect_submit(descs[f]);
    end
    wait_done();

    // Checked sums by slice, lane and path
    for (int f = 0; f < 3; f++) begin
      for (int i = 0; i < int'(descs[f].len); i++) begin
        beat_t a_beat;
        beat_t b_beat;
        a_beat = memory_beat({26'd0, descs[f].a} + 58'(i));
        b_beat = memory_beat({26'd0, descs[f].b} + 58'(i));
        for (int word = 0; word < 16; word++) begin
          for (int path = 0; path < (f == 0 ? 1 : 2); path++) begin
            int kind;
            if (f == 0) begin
              kind = sum_kind(a_beat[32*word +: 32], b_beat[32*word +: 32], exp_bits[f], frac_bits[f]);
            end else begin
              kind = sum_kind({16'd0, a_beat[32*word + 16*path +: 16]}, {16'd0, b_beat[32*word + 16*path +: 16]},
                              exp_bits[f], frac_bits[f]);
            end
            if (kind >= 0) begin
              sums_seen[f][path][word / 4][word % 4][kind]++;
            end
          end
        end
      end
    end

    // Every kind in every slice, lane and path
    for (int f = 0; f < 3; f++) begin
      for (int path = 0; path < (f == 0 ? 1 : 2); path++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int kinds;
          int group[4];
          int missing;
          string first_missing;
          string path_name;
          path_name = path == 0 ? "wide" : "narrow";
          kinds = SPECIAL_KINDS + frac_bits[f] + 3;
          group = '{0, 0, 0, 0};
          missing = 0;
          for (int kind = 0; kind < kinds; kind++) begin
            for (int slice = 0; slice < 4; slice++) begin
              int seen;
              seen = sums_seen[f][path][slice][lane][kind];
              group[kind < 2 ? 3 : kind < 4 ? 2 : kind < SPECIAL_KINDS ? 1 : 0] += seen;
              if (seen == 0) begin
                if (missing == 0) begin
                  first_missing = $sformatf("%s in slice %0d", kind_name(kind), slice);
                end
                missing++;
              end
            end
          end
          $display("special sums %s %s lane %0d: %0d finite over %0d leading-zero counts, %0d infinity and finite, %0d opposite infinities, %0d NaN",
                   names[f], path_name, lane, group[0], frac_bits[f] + 3, group[1], group[2], group[3]);
          if (missing > 0) begin
            fail($sformatf("special sums %s %s lane %0d: %0d kinds missed over the slices, first %s", names[f],
                           path_name, lane, missing, first_missing));
          end
        end
      end
    end
  endtask

  // Pairs that set each significand bit of A and of B to 1 and to 0 in turn,
  // the hidden bit included. The other operand is a zero of either sign, and
  // both sit on exponent 1, so the sum is the non-zero operand exactly and no
  // bit is lost to alignment or rounding. A stuck bit of either operand's
  // significand, the zero's included, then changes the sum.
  function automatic void walking_pairs(int exp_bits, int frac_bits, ref bit [31:0] pairs_a[$],
                                        ref bit [31:0] pairs_b[$]);
    bit [31:0] sign;
    bit [31:0] ones;
    sign = 32'(1) << (exp_bits + frac_bits);
    ones = (32'd1 << frac_bits) - 32'd1;
    pairs_a.delete();
    pairs_b.delete();
    for (int position = 0; position <= frac_bits; position++) begin
      bit [31:0] set;
      bit [31:0] clear;
      bit [31:0] zero;
      // The hidden bit is set by exponent 1 and clear by exponent 0
      if (position == frac_bits) begin
        set = 32'd1 << frac_bits;
        clear = ones;
      end else begin
        set = 32'd1 << position;
        clear = (32'd1 << frac_bits) | (ones & ~(32'd1 << position));
      end
      zero = position % 2 == 1 ? sign : 32'd0;
      pairs_a = {pairs_a, set, clear | sign, zero, zero};
      pairs_b = {pairs_b, zero, zero, set | sign, clear};
    end
  endfunction

  // Random data seldom pairs a subnormal or zero B with an A small enough to
  // show its hidden bit, so every lane of every slice gets these pairs.
  task automatic walking_sums();
    descriptor_t desc;
    bit [31:0] pairs_a[$];
    bit [31:0] pairs_b[$];
    int exp_bits[3] = '{8, 5, 8};
    int frac_bits[3] = '{23, 10, 7};
    int fmts[3] = '{FMT_FP32, FMT_FP16, FMT_BF16};
    string names[3] = '{"fp32", "fp16", "bf16"};

    for (int f = 0; f < 3; f++) begin
      walking_pairs(exp_bits[f], frac_bits[f], pairs_a, pairs_b);
      desc = make_descriptor(OP_REDUCE, fmts[f], 0, 0, pairs_a.size());
      store_pairs(desc, f == 0 ? 32 : 16, pairs_a, pairs_b);
      expect_submit(desc);
      $display("walking significand bits %s: %0d pairs in %0d beats", names[f], pairs_a.size(), pairs_a.size());
    end
    wait_done();
  endtask

  // Runs

  task automatic test_workload();
    int first_cycle;
    int requests_before;
    int writes_before;
    int window_first;
    int window_last;
    int k_first;

    // Request credits come back 8 cycles after the request, the latest that
    // the fabric may take
    u_fabric.return_latency_min = 6;
    u_fabric.return_latency_max = 40;
    u_fabric.credit_delay_min = MAX_CREDIT_DELAY;
    u_fabric.credit_delay_max = MAX_CREDIT_DELAY;
    void'($value$plusargs("credit_delay_min=%d", u_fabric.credit_delay_min));
    void'($value$plusargs("credit_delay_max=%d", u_fabric.credit_delay_max));
    u_sb.measure = 1;
    first_cycle = u_sb.cycle;

    // Busy mix of every kind
    requests_before = u_sb.total_requests;
    k_first = u_sb.queued();
    feed(400, 24, 30, 30, 40);
    wait_done();
    window_first = u_sb.start_of(k_first);
    window_last = u_sb.last_write_cycle();
    $display("FIGURE fabric_requests_per_100_cycles %0d",
             (100 * (u_sb.total_requests - requests_before) + (window_last - window_first + 1) / 2) /
             (window_last - window_first + 1));

    // Sustained local copy
    k_first = u_sb.queued();
    for (int n = 0; n < 6; n++) begin
      expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 48));
    end
    wait_done();
    window_first = u_sb.start_of(k_first);
    window_last = u_sb.last_write_cycle();
    $display("FIGURE local_copy_beats_per_100_cycles %0d",
             (100 * u_sb.writes_between(window_first, window_last)) / (window_last - window_first + 1));

    // Sustained reduce with B from the peer, result to the peer
    k_first = u_sb.queued();
    for (int n = 0; n < 6; n++) begin
      expect_submit(make_descriptor(OP_REDUCE, n % 3, 1, 1, 48));
    end
    wait_done();
    window_first = u_sb.start_of(k_first);
    window_last = u_sb.last_write_cycle();
    $display("FIGURE peer_reduce_beats_per_100_cycles %0d",
             (100 * u_sb.writes_between(window_first, window_last)) / (window_last - window_first + 1));

    $display("FIGURE staged_beats_per_100_cycles %0d", u_sb.staged_beats_per_100());
    $display("FIGURE staged_beats_in_peer_order_per_100_cycles %0d", u_sb.staged_beats_per_100(1));
    $display("FIGURE cycles %0d", u_sb.cycle - first_cycle);
  endtask

  task automatic test_formats();
    if (!reference_agrees()) begin
      fail("reference model disagrees with the format examples");
    end
    u_fabric.reorder_percent = 80;
    for (int fmt = 0; fmt < 4; fmt++) begin
      for (int variant = 0; variant < 3; variant++) begin
        descriptor_t desc;
        beat_t a_beats[$];
        beat_t b_beats[$];
        int len;
        len = 6 + variant;
        // Local B, peer B, and the result to the peer
        desc = make_descriptor(OP_REDUCE, fmt, variant == 1, variant == 2, len);
        corner_beats(fmt, len, a_beats, b_beats);
        for (int i = 0; i < len; i++) begin
          memory_override[{26'd0, desc.a} + 58'(i)] = a_beats[i];
          if (variant == 1) begin
            peer_override[4 * u_sb.stream_chunks.size() + i] = b_beats[i];
          end else begin
            memory_override[{26'd0, desc.b} + 58'(i)] = b_beats[i];
          end
        end
        expect_submit(desc);
      end
    end
    wait_done();
    special_sums();

    // Ordinary data in every format
    for (int n = 0; n < 16; n++) begin
      expect_submit(make_descriptor(OP_REDUCE, n % 4, n % 3 == 1, n % 5 == 2, 8 + n));
    end
    wait_done();

    walking_sums();
  endtask

  // Late first read of the chunk 0 A beat, results to the peer
  task automatic test_ooo_peer();
    u_fabric.reorder_percent = 100;
    u_fabric.return_latency_min = 4;
    u_fabric.return_latency_max = 60;
    for (int n = 0; n < 6; n++) begin
      descriptor_t desc;
      desc = make_descriptor(OP_REDUCE, n % 3, 0, 1, 12 + 4 * n);
      u_fabric.late_reads[{26'd0, desc.a}] = 150;
      expect_submit(desc);
      if (n % 2 == 1) begin
        expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 9));
      end
    end
    expect_submit(make_descriptor(OP_COPY, 0, 0, 1, 20));
    wait_done();

    // A 2-beat reduce to the peer with its A read held
    // back, then a 1-beat copy from the peer to the peer that is staged first
    for (int n = 0; n < 4; n++) begin
      descriptor_t desc;
      desc = make_descriptor(OP_REDUCE, FMT_FP32, 0, 1, 2);
      u_fabric.late_reads[{26'd0, desc.a} + 58'(n % 2)] = 80;
      expect_submit(desc);
      expect_submit(make_descriptor(OP_COPY, 0, 1, 1, 1));
    end
    wait_done();

    // Mixed traffic with most results to the peer
    feed(40, 24, 30, 70);
    wait_done();
  endtask

  // A ring's worth of one-beat chunks to the peer, each staged and covered
  // by its push credit while the first one still waits for a late A read.
  // Once that read is staged, the drain must write all of them in
  // consecutive cycles, the first L cycles after its rtn_credit. A chunk of
  // two or more beats would hide a release that comes a cycle late.
  task automatic one_beat_peer_round(bit b_peer);
    localparam int CHUNKS = 16;
    string ring;
    int k;
    int first_ready;
    int write_cycle;
    int previous_write;

    ring = b_peer ? "incoming ring" : "local ring";
    fabric_defaults();
    k = u_sb.queued();
    for (int n = 0; n < CHUNKS; n++) begin
      descriptor_t desc;
      desc = make_descriptor(n % 2 == 1 || (b_peer && n == 0) ? OP_REDUCE : OP_COPY, n % 3, b_peer, 1, 1);
      if (n == 0) begin
        u_fabric.late_reads[{26'd0, desc.a}] = 600;
      end
      expect_submit(desc);
    end
    wait_done();

    // Setup: every later chunk ready and credited before the first
    first_ready = u_sb.chunk_ready_of(k, 0);
    if (u_sb.chunk_credits_of(k, 0) + PUSH_CREDIT_LATENCY > first_ready) begin
      fail($sformatf("one-beat peer chunks, %s: first chunk credited in cycle %0d, after its ready cycle %0d",
                     ring, u_sb.chunk_credits_of(k, 0), first_ready));
      return;
    end
    for (int n = 1; n < CHUNKS; n++) begin
      if (u_sb.chunk_ready_of(k + n, 0) >= first_ready ||
          u_sb.chunk_credits_of(k + n, 0) + PUSH_CREDIT_LATENCY > first_ready) begin
        fail($sformatf("one-beat peer chunks, %s: chunk %0d of the round ready in cycle %0d, credited in cycle %0d, not before the first in cycle %0d",
                       ring, n, u_sb.chunk_ready_of(k + n, 0), u_sb.chunk_credits_of(k + n, 0), first_ready));
        return;
      end
    end
    if (!u_sb.credits_held(first_ready, u_sb.chunk_last_write_of(k + CHUNKS - 1, 0))) begin
      fail($sformatf("one-beat peer chunks, %s: the engine ran out of request credits while they drained", ring));
      return;
    end

    // First write at R + L, then one chunk a cycle
    write_cycle = u_sb.chunk_last_write_of(k, 0);
    if (write_cycle != first_ready + DRAIN_LATENCY) begin
      fail($sformatf("one-beat peer chunks, %s: first written in cycle %0d, %0d cycles after its ready cycle, expected %0d",
                     ring, write_cycle, write_cycle - first_ready, DRAIN_LATENCY));
    end
    for (int n = 1; n < CHUNKS; n++) begin
      previous_write = write_cycle;
      write_cycle = u_sb.chunk_last_write_of(k + n, 0);
      if (write_cycle != previous_write + 1) begin
        fail($sformatf("one-beat peer chunks, %s: chunk %0d of the round written in cycle %0d, %0d idle cycles after chunk %0d, all staged and credited",
                       ring, n, write_cycle, write_cycle - previous_write - 1, n - 1));
        return;
      end
    end
    $display("one-beat peer chunks, %s: %0d written in cycles %0d to %0d, the first %0d cycles after its ready cycle",
             ring, CHUNKS, u_sb.chunk_last_write_of(k, 0), write_cycle, DRAIN_LATENCY);
  endtask

  // Two rounds in each ring. A round leaves its first slot without a chunk
  // that follows a one-beat chunk, so a local-bound chunk between the two
  // moves the second round on by one slot and every slot gets its turn.
  task automatic test_peer_one_beat_chunks();
    for (int b_peer = 0; b_peer < 2; b_peer++) begin
      one_beat_peer_round(b_peer);
      expect_submit(make_descriptor(OP_COPY, 0, b_peer, 0, 1));
      wait_done();
      one_beat_peer_round(b_peer);
    end
  endtask

  // Peer stream of 40 chunks with the first A read late
  task automatic test_peer_long();
    descriptor_t desc;
    u_fabric.reorder_percent = 30;
    desc = make_descriptor(OP_REDUCE, FMT_FP32, 1, 0, 160);
    u_fabric.late_reads[{26'd0, desc.a}] = 400;
    expect_submit(desc);
    desc = make_descriptor(OP_REDUCE, FMT_BF16, 1, 1, 150);
    u_fabric.late_reads[{26'd0, desc.a} + 58'd4] = 300;
    expect_submit(desc);
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 30));
    wait_done();
  endtask

  task automatic test_peer_copy();
    int k_first;
    int window_first;
    int window_last;

    // One outgoing stream across a copy, a reduce and a reduce with peer B
    expect_submit(make_descriptor(OP_COPY, 0, 0, 1, 10));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP16, 0, 1, 7));
    expect_submit(make_descriptor(OP_REDUCE, FMT_BF16, 1, 1, 5));
    wait_done();
    if (u_peer.beats_received != 22 || u_peer.receive_chunk != 7) begin
      fail($sformatf("peer received %0d beats in %0d chunks, expected 22 in 7", u_peer.beats_received,
                     u_peer.receive_chunk));
    end

    u_peer.delay_min = 2;
    u_peer.delay_max = 4;
    k_first = u_sb.queued();
    for (int n = 0; n < 5; n++) begin
      expect_submit(make_descriptor(OP_COPY, 0, 1, n == 4, 64));
    end
    wait_done();
    window_first = u_sb.start_of(k_first);
    window_last = u_sb.last_write_cycle();
    $display("FIGURE peer_copy_beats_per_100_cycles %0d",
             (100 * u_sb.writes_between(window_first, window_last)) / (window_last - window_first + 1));

    // Back-to-back returns of one chunk's A beats while
    // the peer sends the B beats of the same chunk
    u_fabric.return_latency_min = 6;
    u_fabric.return_latency_max = 6;
    u_fabric.reorder_percent = 0;
    u_peer.delay_min = 0;
    u_peer.delay_max = 1;
    for (int n = 0; n < 6; n++) begin
      expect_submit(make_descriptor(OP_REDUCE, n % 3, 1, n % 2, 16));
    end
    wait_done();
    test_writes_at_limit();
  endtask

  // A receive of 1500 beats written at one beat a cycle, with every report
  // held back 900 to 1000 cycles unless 511 writes would be outstanding
  // without it. In the steady state a write and a report share each cycle
  // with 511 writes outstanding, which the limit allows.
  task automatic test_writes_at_limit();
    u_fabric.credit_delay_min = 1;
    u_fabric.credit_delay_max = 2;
    u_fabric.done_delay_min = 900;
    u_fabric.done_delay_max = 1000;
    u_fabric.done_at_limit = 1;
    u_peer.delay_min = 0;
    u_peer.delay_max = 0;
    u_fabric.most_unreported = 0;
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 1500));
    wait_done(5000);
    $display("writes outstanding at most: %0d of %0d", u_fabric.most_unreported, MAX_UNREPORTED_WRITES);
    if (u_fabric.most_unreported != MAX_UNREPORTED_WRITES) begin
      fail($sformatf("the receive reached %0d outstanding writes, so the limit of %0d was not tested",
                     u_fabric.most_unreported, MAX_UNREPORTED_WRITES));
    end
    u_fabric.done_at_limit = 0;
    fabric_defaults();
  endtask

  // COMPLETED counted up to total on zero-length descriptors, rung in
  // bursts with the descriptor words written once. Every reading must
  // step forward from the one before by no more than the doorbells
  // accepted since, so a wrong bit of the count shows as a step back or a
  // jump past the doorbells.
  task automatic count_completions(int total);
    descriptor_t desc;
    bit accepted[$];
    bit [31:0] data;
    int seen;
    int bound;
    int readings;

    desc = make_descriptor(OP_COPY, 0, 0, 0, 0);
    reg_write(REG_DESC0, control_word(desc));
    reg_write(REG_DESC1, desc.a);
    reg_write(REG_DESC2, desc.b);
    reg_write(REG_DESC3, desc.d);
    seen = u_sb.queued() - completed_offset;
    readings = 0;
    while (u_sb.queued() - completed_offset < total) begin
      u_ahb.ring_burst(256, accepted);
      foreach (accepted[n]) begin
        if (accepted[n]) begin
          register_descriptor(desc);
        end else begin
          fail($sformatf("doorbell refused in a burst, with %0d descriptors accepted",
                         u_sb.queued() - completed_offset));
          return;
        end
      end

      reg_read(REG_COMPLETED, data);
      readings++;
      bound = u_sb.queued() - completed_offset;
      seen += (int'(data[15:0]) - seen) & 32'hFFFF;
      if (seen > bound) begin
        fail($sformatf("COMPLETED reads %0d, taken as %0d, with %0d descriptors accepted", data[15:0], seen, bound));
        return;
      end
    end
    $display("completion count: %0d descriptors, %0d readings, the last %0d", u_sb.queued() - completed_offset,
             readings, seen);
  endtask

  // Peer restarts at the start, after 13 chunks pushed out, and after 13
  // chunks pushed in. The reports are held so that each restart must wait.
  task automatic test_peer_restart();
    int k;
    expect_submit(make_descriptor(OP_PEER_RESTART, 0, 0, 0, 0));

    u_fabric.done_hold = 1;
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_COPY, 0, 0, 1, 52));
    expect_submit(make_descriptor(OP_PEER_RESTART, 0, 0, 0, 0));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 0, 1, 10));
    check_held_reports(k, k + 2);
    wait_done();

    u_fabric.done_hold = 1;
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 52));
    expect_submit(make_descriptor(OP_PEER_RESTART, 0, 0, 0, 0));
    expect_submit(make_descriptor(OP_REDUCE, FMT_BF16, 1, 0, 10));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP16, 1, 1, 9));
    check_held_reports(k, k + 2);
    wait_done();

    // Restarts in a stream of mixed work
    for (int n = 0; n < 3; n++) begin
      feed(8, 16, 40, 40);
      expect_submit(make_descriptor(OP_PEER_RESTART, n, n % 2, 1, 4 * n));
    end
    feed(8, 16, 40, 40);
    wait_done();

    // The completion count past 16,384, with four readings above it
    count_completions(17408);
    wait_done();
  endtask

  bit replay_feed = 0;

  task automatic test_starve();
    int requests_before;
    bit accepted;
    bit [31:0] status;
    int refused_at;

    // Request credits withheld: exactly the 16 granted are used
    u_fabric.credit_hold = 1;
    requests_before = u_fabric.requests;
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP16, 0, 0, 12));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 1, 8));
    repeat (300) @(posedge clk);
    if (u_fabric.requests - requests_before != 16) begin
      fail($sformatf("%0d requests sent on the 16 credits of a reset", u_fabric.requests - requests_before));
    end

    // Returns held until the tags run out, then let go
    // one beat at a time, so that every freed tag is issued again at once
    u_fabric.credit_hold = 0;
    u_fabric.credit_delay_min = 1;
    u_fabric.credit_delay_max = 1;
    u_fabric.return_hold = 1;
    for (int n = 0; n < 4; n++) begin
      expect_submit(make_descriptor(OP_REDUCE, n, 0, n % 2, 40));
    end
    repeat (300) @(posedge clk);
    $display("reads outstanding with returns held: %0d", u_fabric.outstanding.size());
    u_fabric.return_latency_min = 1;
    u_fabric.return_latency_max = 1;
    u_fabric.reorder_percent = 0;
    u_fabric.return_hold = 0;
    wait_done();
    fabric_defaults();
    requests_before = u_fabric.requests;
    u_fabric.credit_hold = 1;
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 20));
    repeat (100) @(posedge clk);
    if (u_fabric.requests - requests_before > 16) begin
      fail($sformatf("%0d requests sent on 16 credits", u_fabric.requests - requests_before));
    end

    // Fill the queue and the crossing until a doorbell is refused
    refused_at = -1;
    for (int n = 0; n < 150 && refused_at < 0; n++) begin
      descriptor_t desc;
      desc = make_descriptor(n % 2 ? OP_REDUCE : OP_COPY, n % 4, n % 5 == 0, n % 7 == 0, 1 + n % 3);
      submit(desc, accepted);
      if (!accepted) begin
        refused_at = issued;
        $display("doorbell refused with %0d descriptors outstanding", refused_at - u_sb.completed_in_order());
        reg_read(REG_STATUS, status);
        if (status[2:0] != 3'b111) begin
          fail($sformatf("STATUS 0x%0h after a refused doorbell, expected core_ready, full and refused", status));
        end
      end
    end
    if (refused_at < 0) begin
      fail("no doorbell refused with 150 descriptors queued and no request credits");
    end else if (refused_at - u_sb.completed_in_order() < 132) begin
      fail($sformatf("doorbell refused with only %0d descriptors outstanding", refused_at - u_sb.completed_in_order()));
    end
    reg_write(REG_STATUS, 32'h4);
    expect_register(REG_STATUS, 32'h3);
    expect_register(REG_ISSUED, 32'(issued), 32'hFFFF);

    // Slow returns and a slow peer, then recovery
    u_fabric.credit_hold = 0;
    u_fabric.credit_delay_min = 10;
    u_fabric.credit_delay_max = 40;
    u_fabric.return_latency_min = 30;
    u_fabric.return_latency_max = 90;
    u_fabric.return_idle_percent = 50;
    u_peer.delay_min = 10;
    u_peer.delay_max = 30;
    u_peer.push_delay_min = 10;
    u_peer.push_delay_max = 30;
    repeat (1500) @(posedge clk);
    expect_register(REG_STATUS, 32'h1, 32'h7);
    u_peer.hold = 1;
    u_peer.push_hold = 1;
    repeat (400) @(posedge clk);
    u_peer.hold = 0;
    u_peer.push_hold = 0;
    fabric_defaults();
    feed(20, 12, 30, 30);
    wait_done(40000);

    // Peer copies to local memory make writes alone, so the request credits
    // decide where the write stream breaks. After each drop the fabric
    // grants just enough credits for the next drop to fall on a replay
    // buffer entry that has not yet been replayed with every beat.
    replay_feed = 1;
    fork
      while (replay_feed) begin
        if (u_sb.queued() - u_sb.completed_in_order() < 8) begin
          expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 1 + $urandom_range(15)));
        end else begin
          @(posedge clk);
        end
      end
    join_none
    u_fabric.grant_budget = 0;
    for (int round = 0; round < 400 && u_sb.replay_cases() < 64; round++) begin
      int choices[$];
      int waited;
      waited = 0;
      while ((u_fabric.grant_budget > 0 || u_sb.engine_credits > 0) && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      @(posedge clk);
      choices.delete();
      for (int k = 1; k <= 16; k++) begin
        if (u_sb.replayed_beats[(u_sb.writes_since_reset + k) % 16] != 4'b1111) begin
          choices.push_back(k);
        end
      end
      choices.shuffle();
      u_fabric.grant_budget = choices.size() > 0 ? choices[0] : 1;
    end
    replay_feed = 0;
    wait (!submit_busy);
    u_fabric.grant_budget = -1;
    wait_done();
    $display("writes replayed after a drop: %0d, covering %0d of 64 entry and beat pairs", u_sb.replays, u_sb.replay_cases());
    for (int entry = 0; entry < 16; entry++) begin
      if (u_sb.replayed_beats[entry] != 4'b1111) begin
        fail($sformatf("replay buffer entry %0d never replayed with beats %b", entry, ~u_sb.replayed_beats[entry]));
      end
    end
  endtask

  task automatic test_order();
    bit [31:0] data;
    bit error;
    descriptor_t writer;
    descriptor_t reader;
    int k;

    // Registers
    expect_register(REG_ID, ID_VALUE);
    u_ahb.write_read(REG_DESC2, 32'hA5A5_0F0F, data, error);
    if (error || data != 32'hA5A5_0F0F) begin
      fail($sformatf("back-to-back write and read of DESC2 gave 0x%08h", data));
    end
    reg_write(REG_DESC1, 32'h1234_5678);
    begin
      bit err;
      u_ahb.write(REG_DESC1, 32'hFFFF_0000, err, 0, 3'd1);
      if (!err) fail("halfword write answered OKAY");
      u_ahb.read(REG_DESC1, data, err, 3'd0);
      if (!err) fail("byte read answered OKAY");
    end
    expect_register(REG_DESC1, 32'h1234_5678);
    expect_register(REG_DOORBELL, 0);
    reg_write(12'h100, 32'hFFFF_FFFF);
    expect_register(12'h100, 0);
    expect_register(12'h030, 0);
    expect_register(REG_STATUS, 32'h1);

    // A copy to P, then a reduce with wait that reads P as operand A
    u_fabric.done_hold = 1;
    k = u_sb.queued();
    writer = make_descriptor(OP_COPY, 0, 0, 0, 8);
    expect_submit(writer);
    reader = make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 8, 1, 0);
    reader.a = writer.d;
    expect_submit(reader);
    check_held_reports(k, k + 1);
    wait_done();

    // A fenced copy to P, then a copy of P with no wait
    u_fabric.done_hold = 1;
    k = u_sb.queued();
    writer = make_descriptor(OP_COPY, 0, 0, 0, 6, 0, 1);
    expect_submit(writer);
    reader = make_descriptor(OP_COPY, 0, 0, 0, 6);
    reader.a = writer.d;
    expect_submit(reader);
    check_held_reports(k, k + 1);
    wait_done();

    // Back-to-back pairs with slow reports and fast reads, P read as A or B
    u_fabric.done_delay_min = 40;
    u_fabric.done_delay_max = 80;
    u_fabric.return_latency_min = 2;
    u_fabric.return_latency_max = 4;
    for (int n = 0; n < 4; n++) begin
      writer = make_descriptor(n % 2 ? OP_REDUCE : OP_COPY, FMT_FP16, 0, 0, 5 + n);
      expect_submit(writer);
      reader = make_descriptor(OP_REDUCE, n % 3, 0, n == 3, 5 + n, 1, 0);
      if (n % 2 == 0) begin
        reader.a = writer.d;
      end else begin
        reader.b = writer.d;
      end
      expect_submit(reader);
    end
    wait_done();
    fabric_defaults();

    // Fence and wait
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 12, 0, 1));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 8));
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 6));
    expect_submit(make_descriptor(OP_REDUCE, FMT_BF16, 0, 1, 10, 1, 0));
    // Zero-length fenced descriptor, then traffic
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 0, 0, 1));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP16, 1, 0, 5));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP16, 0, 0, 0, 1, 1));
    // Peer restart with fields to ignore, and the reserved format
    expect_submit(make_descriptor(OP_PEER_RESTART, 1, 1, 1, 6, 0, 1));
    expect_submit(make_descriptor(OP_REDUCE, 3, 0, 0, 7));
    expect_submit(make_descriptor(OP_REDUCE, 3, 1, 1, 5, 0, 1));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 3, 1, 0));
    wait_done();
    if (u_sb.start_of(k + 1) <= u_sb.done_of(k)) begin
      fail("descriptor behind a fence started before the fence completed");
    end

    // Younger receives finish while an older send waits for push credits
    u_peer.push_hold = 1;
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_COPY, 0, 0, 1, 24));
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 18));
    expect_submit(make_descriptor(OP_REDUCE, FMT_BF16, 1, 0, 9));
    check_completed_order(k, k + 2);
    u_peer.push_hold = 0;
    wait_done();
  endtask

  // A zero-length receive completes at decode, but must not be counted
  // ahead of the one-chunk copy before it, which waits for a slot while a
  // copy of 17 chunks fills the local ring. In the second round the
  // one-chunk copy also waits for the reports of the long one.
  task automatic test_decode_completion();
    int k;
    completed_watch = 1;
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 68));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 4));
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 0));
    wait_done();

    u_fabric.done_hold = 1;
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 68));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 4, 1, 0));
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 0));
    check_held_reports(k, k + 1);
    wait_done();
    completed_watch = 0;
  endtask

  // The only write of a descriptor is sent with every earlier write
  // reported, so its slot retires with nothing outstanding but this write.
  task automatic test_last_write();
    int k;
    u_fabric.done_hold = 1;
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 1));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 1, 1, 0));
    check_held_reports(k, k + 1);
    wait_done();
  endtask

  // Two drops with the drain line full behind the missed write, then a
  // reduce whose reads need the request credits that come back
  task automatic test_read_after_drop();
    u_fabric.credit_hold = 1;
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 48));
    repeat (200) @(posedge clk);
    u_fabric.grant_budget = 1;
    u_fabric.credit_hold = 0;
    repeat (200) @(posedge clk);
    u_fabric.grant_budget = -1;
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 16));
    wait_done();
  endtask

  // Request credits late after a core reset. The fabric holds the 16
  // credits of the reset until a receive's only chunk is ready, and grants
  // them from a few cycles after its ready cycle, while the chunk's first
  // beat is on its way through the drain. The drain sends a beat without
  // holding a credit and its write takes one at the port, so the write is
  // due 12 cycles after the ready cycle with a credit there; the
  // scoreboard's drain latency check fails a later write. The run checks
  // that each round has the engine with no credit in the ready cycle and
  // with one in the due cycle.
  task automatic test_credits_after_reset();
    bit credit_owed;
    int k;
    int ready;
    int rounds[$] = '{0, 4, 8};
    foreach (rounds[r]) begin
      wait_done();
      u_fabric.initial_hold = 1;
      assert_core_reset(credit_owed);
      release_core_reset();
      wait_core_ready();
      k = u_sb.queued();
      expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 4));
      while (u_sb.chunk_ready_of(k, 0) < 0) begin
        @(posedge clk);
      end
      ready = u_sb.chunk_ready_of(k, 0);
      while (u_sb.cycle < ready + rounds[r]) begin
        @(posedge clk);
      end
      u_fabric.initial_hold = 0;
      wait_done();
      $display("credits after a core reset, granted from ready cycle +%0d: first credit at E2+%0d, last write at ready +%0d",
               rounds[r], u_fabric.first_request_credit, u_sb.chunk_last_write_of(k, 0) - ready);
      if (u_sb.credits_held(ready, ready) || !u_sb.credits_held(ready + DRAIN_LATENCY, ready + DRAIN_LATENCY)) begin
        fail($sformatf("credits after a core reset, round %0d: the engine %s a credit in the ready cycle and %s in the due cycle",
                       r, u_sb.credits_held(ready, ready) ? "held" : "held no",
                       u_sb.credits_held(ready + DRAIN_LATENCY, ready + DRAIN_LATENCY) ? "one" : "none"));
      end
    end
    feed(8, 12, 30, 30);
    wait_done();
  endtask

  task automatic test_setbase();
    descriptor_t desc;
    u_fabric.credit_hold = 1;
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 8));
    expect_submit(make_set_base(26'h12_3456));
    desc = make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 6);
    desc.d = 32'hFFFF_FFFE;
    expect_submit(desc);
    expect_submit(make_descriptor(OP_COPY, 0, 1, 1, 5));
    // A new base behind queued work, with fields that must be ignored
    desc = make_set_base(26'h2A_BCDE);
    desc.len = 16'd9;
    desc.b_peer = 1;
    desc.d_peer = 1;
    desc.fmt = 2'd1;
    expect_submit(desc);
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP16, 1, 0, 7));
    desc = make_set_base(26'h3FF_FFFF);
    desc.fence = 1;
    expect_submit(desc);
    expect_submit(make_descriptor(OP_COPY, 0, 0, 1, 4, 1, 0));
    expect_submit(make_set_base(0));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 4));
    reg_write(REG_DESC1, 32'h0000_0777);
    reg_write(REG_DESC0, 32'h0000_0002);
    repeat (100) @(posedge clk);
    u_fabric.credit_hold = 0;
    wait_done();
  endtask

  // A set-base behind a receive of 20 chunks that waits for the peer. The
  // copy behind the set-base finishes first, and the receive's later reads
  // and writes must keep the old base.
  task automatic test_setbase_behind_receive();
    int k;
    u_peer.hold = 1;
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 1, 0, 80));
    expect_submit(make_set_base(26'h0B_4D2E));
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 8));
    for (int c = 0; c < 3000 && u_sb.done_of(k + 2) < 0; c++) begin
      @(posedge clk);
    end
    if (u_sb.done_of(k + 2) < 0 || u_sb.reads_left_of(k) == 0) begin
      fail($sformatf("the copy behind the set-base is %0sdone with %0d reads of the receive left",
                     u_sb.done_of(k + 2) < 0 ? "not " : "", u_sb.reads_left_of(k)));
    end
    u_peer.hold = 0;
    wait_done();
  endtask

  task automatic test_core_reset();
    bit accepted;
    bit [31:0] status;
    int requests_before;
    bit credit_owed;

    // Traffic in flight, with reads outstanding and return credits held by the fabric
    // Returns are held from the start, so that reads are outstanding and the
    // fabric holds return credits whatever the seed and the clock periods.
    // With the hold set later, the work could all be done by then at 0.869 ns.
    expect_submit(make_set_base(26'h15_5555));
    u_fabric.return_hold = 1;
    feed(12, 32, 30, 30);
    repeat (30) @(posedge clk);
    for (int c = 0; c < 2000 && (u_fabric.outstanding.size() == 0 || u_fabric.fabric_return_credits == 0); c++) begin
      @(posedge clk);
    end
    if (u_fabric.outstanding.size() == 0 || u_fabric.fabric_return_credits == 0) begin
      fail("core reset test found no reads outstanding or no return credits held");
    end
    u_fabric.credit_hold = 1;
    u_fabric.return_hold = 0;

    // rst_n falls in a cycle followed by one that owes rtn_credit for an
    // earlier return beat. A reset that took hold an edge late would leave
    // rtn_credit at 1 in that cycle.
    @(posedge clk);
    #(50ps);
    for (int c = 0; c < 200 && !u_fabric.return_credit_owed(u_fabric.cycle + 2); c++) begin
      @(posedge clk);
      #(50ps);
    end

    // The router's end leaves reset late and the link layer early, the
    // other way round from the first reset of this run
    u_fabric.release_skew = MAX_RELEASE_SKEW;
    u_peer.release_skew = -MAX_RELEASE_SKEW;
    assert_core_reset(credit_owed);
    if (!credit_owed) begin
      fail("core reset test: no rtn_credit due in the cycle after rst_n fell");
    end
    requests_before = u_fabric.requests;
    repeat (3) @(posedge hclk);
    expect_register(REG_STATUS, 32'h0, 32'h1);
    expect_register(REG_ISSUED, 32'h0, 32'hFFFF);
    expect_register(REG_COMPLETED, 32'h0, 32'hFFFF);
    submit(make_descriptor(OP_COPY, 0, 0, 0, 4), accepted);
    if (accepted) begin
      fail("doorbell accepted during a core reset");
    end
    expect_register(REG_STATUS, 32'h4, 32'h7);
    reg_write(REG_STATUS, 32'h4);

    // Doorbell in the first cycle after core_ready rises
    ring_at_core_ready(make_descriptor(OP_REDUCE, FMT_FP32, 1, 1, 20));

    // The 16 credits granted from the first cycle after the reset are all taken
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 12));
    repeat (200) @(posedge clk);
    if (u_fabric.requests - requests_before != 16) begin
      fail($sformatf("%0d requests on the 16 credits granted after a core reset", u_fabric.requests - requests_before));
    end
    $display("first credits after E2: req_credit +%0d, rtn_credit +%0d, prx_credit +%0d",
             u_fabric.first_request_credit, u_fabric.first_return_credit, u_peer.first_credit);
    if (u_fabric.ignored_return_credits > 0 || u_peer.ignored_credits > 0) begin
      fail($sformatf("%0d rtn_credit and %0d prx_credit lost while the port ends were in reset",
                     u_fabric.ignored_return_credits, u_peer.ignored_credits));
    end
    u_fabric.credit_hold = 0;
    feed(24, 24, 30, 30);
    wait_done();
  endtask

  // A receive, then a reduce with local B, as the first doorbells after a
  // core reset, with the peer sending every beat as soon as it has the
  // credit. The scoreboard fails a local B read in flight together with a
  // peer credit or beat.
  task automatic test_b_kind_after_reset();
    bit credit_owed;
    u_peer.delay_min = 0;
    u_peer.delay_max = 0;
    assert_core_reset(credit_owed);
    ring_at_core_ready(make_descriptor(OP_COPY, 0, 1, 0, 4));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 8));
    wait_done();
    $display("first prx_credit after the reset: E2+%0d", u_peer.first_credit);

    // The same pair behind a reduce with local B, which holds the receive
    // back until its own B beats are staged. The local reduce is then
    // active beside the receive when the receive gets its slot, and its
    // B reads must wait for the peer beats whose credits are still to go.
    u_fabric.return_latency_min = 20;
    u_fabric.return_latency_max = 30;
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 16));
    expect_submit(make_descriptor(OP_COPY, 0, 1, 0, 4));
    expect_submit(make_descriptor(OP_REDUCE, FMT_FP32, 0, 0, 8));
    wait_done();
  endtask

  task automatic test_ahb_reset();
    int offset_low;
    int offset_high;
    bit [31:0] data;

    u_fabric.return_latency_min = 20;
    u_fabric.return_latency_max = 60;
    expect_submit(make_set_base(26'h0A_5A5A));
    for (int n = 0; n < 8; n++) begin
      expect_submit(make_descriptor(n % 2 ? OP_REDUCE : OP_COPY, n % 3, n % 3 == 1, n % 4 == 2, 40));
    end
    reg_write(REG_DESC2, 32'h5555_AAAA);
    repeat (40) @(posedge hclk);

    // hresetn alone in mid-traffic
    @(posedge hclk);
    #(200ps);
    offset_low = u_sb.completed_in_order();
    hresetn = 0;
    repeat (4) @(posedge hclk);
    #(200ps);
    hresetn = 1;
    // AHB write whose address phase is in the first cycle with hresetn high
    reg_write(REG_DESC1, 32'hC0DE_0001, 0, 1);
    issued = 0;
    expect_register(REG_DESC1, 32'hC0DE_0001);
    offset_high = u_sb.completed_in_order();
    completed_offset = offset_low;
    expect_register(REG_DESC0, 0);
    expect_register(REG_DESC2, 0);
    expect_register(REG_DESC3, 0);
    expect_register(REG_ISSUED, 0, 32'hFFFF);
    expect_register(REG_STATUS, 32'h1);

    // New work keeps the base of the core
    for (int n = 0; n < 6; n++) begin
      expect_submit(make_descriptor(n % 2 ? OP_REDUCE : OP_COPY, n % 3, n % 3 == 2, n % 2, 16));
    end
    wait_done(20000, u_sb.queued() - offset_high);
    test_short_hresetn();
  endtask

  // An hresetn of one cycle with the crossing's pointers at 4, the count
  // at which a stale read pointer makes an empty crossing read as full,
  // then a doorbell whose address phase is in the first cycle after it.
  // The descriptor words read 0, so it queues a zero-length copy.
  task automatic test_short_hresetn();
    descriptor_t empty;
    int offset;
    bit accepted;
    while (issued % 8 != 4) begin
      expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 0));
    end
    wait_done();
    empty = '{default: 0};
    @(posedge hclk);
    #(200ps);
    offset = u_sb.completed_in_order();
    hresetn = 0;
    @(posedge hclk);
    #(200ps);
    hresetn = 1;
    u_ahb.ring(accepted, 1);
    issued = 0;
    completed_offset = offset;
    if (!accepted) begin
      fail("doorbell in the first cycle after a one-cycle hresetn was refused");
      expect_register(REG_STATUS, 32'h4, 32'h4);
      reg_write(REG_STATUS, 32'h4);
    end else begin
      register_descriptor(empty);
    end
    expect_register(REG_ISSUED, 32'(issued), 32'hFFFF);
    wait_done();
  endtask

  // One local copy of 2000 beats, measured over the middle half of its
  // writes. The read latency and the request credit delay come from
  // plusargs, so that the rate can be tabled against them. This run is not
  // among the sign-off's runs.
  task automatic test_copy_rate();
    int k;
    int first;
    int last;
    int span;
    u_fabric.return_latency_min = 98;
    u_fabric.return_latency_max = 98;
    u_fabric.credit_delay_min = MAX_CREDIT_DELAY;
    u_fabric.credit_delay_max = MAX_CREDIT_DELAY;
    void'($value$plusargs("read_latency_min=%d", u_fabric.return_latency_min));
    void'($value$plusargs("read_latency_max=%d", u_fabric.return_latency_max));
    void'($value$plusargs("credit_delay_min=%d", u_fabric.credit_delay_min));
    void'($value$plusargs("credit_delay_max=%d", u_fabric.credit_delay_max));
    k = u_sb.queued();
    expect_submit(make_descriptor(OP_COPY, 0, 0, 0, 2000));
    wait_done(40000);
    first = u_sb.start_of(k);
    last = u_sb.last_write_cycle();
    span = last - first + 1;
    $display("FIGURE local_copy_middle_beats_per_1000_cycles %0d",
             (1000 * u_sb.writes_between(first + span / 4, last - span / 4)) / (last - span / 4 - first - span / 4 + 1));
  endtask

  task automatic test_idle();
    feed(6, 16, 30, 30);
    wait_done();
    repeat (50) @(posedge clk);
    $display("FIGURE idle_start_ns %0d", int'($realtime / 1ns));
    repeat (3000) @(posedge clk);
    $display("FIGURE idle_end_ns %0d", int'($realtime / 1ns));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fabric_defaults();
    // Port ends leave reset 2 cycles either side of the engine, both ways round
    if (test_name == "core_reset") begin
      u_fabric.release_skew = -MAX_RELEASE_SKEW;
      u_peer.release_skew = MAX_RELEASE_SKEW;
    end
    startup();
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "ooo_peer": begin
        test_ooo_peer();
        test_peer_one_beat_chunks();
      end
      "peer_long": test_peer_long();
      "peer_copy": test_peer_copy();
      "peer_restart": test_peer_restart();
      "starve": begin
        test_starve();
        test_read_after_drop();
        test_credits_after_reset();
      end
      "order": begin
        test_order();
        test_last_write();
        test_decode_completion();
      end
      "setbase": begin
        test_setbase();
        test_setbase_behind_receive();
      end
      "core_reset": begin
        test_core_reset();
        test_b_kind_after_reset();
      end
      "ahb_reset": test_ahb_reset();
      "idle": test_idle();
      "copy_rate": test_copy_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
