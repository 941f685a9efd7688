// Two engines that push to each other through link models and reduce what they receive
module cre_pair_tb;
  import cre_tb_pkg::*;
  import cre_ref_pkg::*;
  import cre_pair_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic [1:0] rst_n = 2'b11;
  logic hresetn = 1;

  initial begin
    forever begin
      #(0.4545ns) clk = ~clk;
    end
  end

  initial begin
    #(370ps);
    forever begin
      #(1ns) hclk = ~hclk;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Ports, index ENGINE_X or ENGINE_Y
  logic [1:0]   req_valid;
  logic [1:0]   req_write;
  logic [1:0]   req_peer;
  logic [63:0]  req_addr [2];
  logic [6:0]   req_tag [2];
  logic [1:0]   req_credit;
  logic [1:0]   req_done;
  logic [1:0]   wr_valid;
  logic [511:0] wr_data [2];
  logic [1:0]   rtn_valid;
  logic [6:0]   rtn_tag [2];
  logic [511:0] rtn_data [2];
  logic [1:0]   rtn_credit;
  logic [1:0]   prx_valid;
  logic [4:0]   prx_chunk [2];
  logic [1:0]   prx_beat [2];
  logic [511:0] prx_data [2];
  logic [1:0]   prx_credit;
  logic [1:0]   prx_push_credit;
  logic [1:0]   push_valid;
  logic [6:0]   push_tag [2];
  logic [511:0] push_data [2];
  logic [1:0]   push_delivered;
  logic [1:0]   ahb_sel;
  logic [11:0]  ahb_addr [2];
  logic [1:0]   ahb_trans [2];
  logic [1:0]   ahb_write;
  logic [2:0]   ahb_size [2];
  logic [31:0]  ahb_wdata [2];
  logic [31:0]  ahb_rdata [2];
  logic [1:0]   ahb_readyout;
  logic [1:0]   ahb_resp;
  logic [11:0]  scan_out [2];

  // Engines, each the only slave on its AHB-Lite bus, so HREADY is its own HREADYOUT
  cre_top engine_x (
    .clk             (clk),
    .rst_n           (rst_n[ENGINE_X]),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .req_valid       (req_valid[ENGINE_X]),
    .req_write       (req_write[ENGINE_X]),
    .req_peer        (req_peer[ENGINE_X]),
    .req_addr        (req_addr[ENGINE_X]),
    .req_tag         (req_tag[ENGINE_X]),
    .req_credit      (req_credit[ENGINE_X]),
    .req_done        (req_done[ENGINE_X]),
    .wr_valid        (wr_valid[ENGINE_X]),
    .wr_data         (wr_data[ENGINE_X]),
    .rtn_valid       (rtn_valid[ENGINE_X]),
    .rtn_tag         (rtn_tag[ENGINE_X]),
    .rtn_data        (rtn_data[ENGINE_X]),
    .rtn_credit      (rtn_credit[ENGINE_X]),
    .prx_valid       (prx_valid[ENGINE_X]),
    .prx_chunk       (prx_chunk[ENGINE_X]),
    .prx_beat        (prx_beat[ENGINE_X]),
    .prx_data        (prx_data[ENGINE_X]),
    .prx_credit      (prx_credit[ENGINE_X]),
    .prx_push_credit (prx_push_credit[ENGINE_X]),
    .ahb_sel         (ahb_sel[ENGINE_X]),
    .ahb_addr        (ahb_addr[ENGINE_X]),
    .ahb_trans       (ahb_trans[ENGINE_X]),
    .ahb_write       (ahb_write[ENGINE_X]),
    .ahb_size        (ahb_size[ENGINE_X]),
    .ahb_wdata       (ahb_wdata[ENGINE_X]),
    .ahb_ready       (ahb_readyout[ENGINE_X]),
    .ahb_rdata       (ahb_rdata[ENGINE_X]),
    .ahb_readyout    (ahb_readyout[ENGINE_X]),
    .ahb_resp        (ahb_resp[ENGINE_X]),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out[ENGINE_X])
  );

  cre_top engine_y (
    .clk             (clk),
    .rst_n           (rst_n[ENGINE_Y]),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .req_valid       (req_valid[ENGINE_Y]),
    .req_write       (req_write[ENGINE_Y]),
    .req_peer        (req_peer[ENGINE_Y]),
    .req_addr        (req_addr[ENGINE_Y]),
    .req_tag         (req_tag[ENGINE_Y]),
    .req_credit      (req_credit[ENGINE_Y]),
    .req_done        (req_done[ENGINE_Y]),
    .wr_valid        (wr_valid[ENGINE_Y]),
    .wr_data         (wr_data[ENGINE_Y]),
    .rtn_valid       (rtn_valid[ENGINE_Y]),
    .rtn_tag         (rtn_tag[ENGINE_Y]),
    .rtn_data        (rtn_data[ENGINE_Y]),
    .rtn_credit      (rtn_credit[ENGINE_Y]),
    .prx_valid       (prx_valid[ENGINE_Y]),
    .prx_chunk       (prx_chunk[ENGINE_Y]),
    .prx_beat        (prx_beat[ENGINE_Y]),
    .prx_data        (prx_data[ENGINE_Y]),
    .prx_credit      (prx_credit[ENGINE_Y]),
    .prx_push_credit (prx_push_credit[ENGINE_Y]),
    .ahb_sel         (ahb_sel[ENGINE_Y]),
    .ahb_addr        (ahb_addr[ENGINE_Y]),
    .ahb_trans       (ahb_trans[ENGINE_Y]),
    .ahb_write       (ahb_write[ENGINE_Y]),
    .ahb_size        (ahb_size[ENGINE_Y]),
    .ahb_wdata       (ahb_wdata[ENGINE_Y]),
    .ahb_ready       (ahb_readyout[ENGINE_Y]),
    .ahb_rdata       (ahb_rdata[ENGINE_Y]),
    .ahb_readyout    (ahb_readyout[ENGINE_Y]),
    .ahb_resp        (ahb_resp[ENGINE_Y]),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out[ENGINE_Y])
  );

  // Register ports
  cre_ahb_master u_ahb_x (
    .hclk         (hclk),
    .ahb_sel      (ahb_sel[ENGINE_X]),
    .ahb_addr     (ahb_addr[ENGINE_X]),
    .ahb_trans    (ahb_trans[ENGINE_X]),
    .ahb_write    (ahb_write[ENGINE_X]),
    .ahb_size     (ahb_size[ENGINE_X]),
    .ahb_wdata    (ahb_wdata[ENGINE_X]),
    .ahb_rdata    (ahb_rdata[ENGINE_X]),
    .ahb_readyout (ahb_readyout[ENGINE_X]),
    .ahb_resp     (ahb_resp[ENGINE_X])
  );

  cre_ahb_master u_ahb_y (
    .hclk         (hclk),
    .ahb_sel      (ahb_sel[ENGINE_Y]),
    .ahb_addr     (ahb_addr[ENGINE_Y]),
    .ahb_trans    (ahb_trans[ENGINE_Y]),
    .ahb_write    (ahb_write[ENGINE_Y]),
    .ahb_size     (ahb_size[ENGINE_Y]),
    .ahb_wdata    (ahb_wdata[ENGINE_Y]),
    .ahb_rdata    (ahb_rdata[ENGINE_Y]),
    .ahb_readyout (ahb_readyout[ENGINE_Y]),
    .ahb_resp     (ahb_resp[ENGINE_Y])
  );

  // Fabrics
  cre_pair_fabric #(.ENGINE(ENGINE_X)) u_fabric_x (
    .clk        (clk),
    .rst_n      (rst_n[ENGINE_X]),
    .req_valid  (req_valid[ENGINE_X]),
    .req_write  (req_write[ENGINE_X]),
    .req_peer   (req_peer[ENGINE_X]),
    .req_addr   (req_addr[ENGINE_X]),
    .req_tag    (req_tag[ENGINE_X]),
    .req_credit (req_credit[ENGINE_X]),
    .req_done   (req_done[ENGINE_X]),
    .wr_valid   (wr_valid[ENGINE_X]),
    .wr_data    (wr_data[ENGINE_X]),
    .rtn_valid  (rtn_valid[ENGINE_X]),
    .rtn_tag    (rtn_tag[ENGINE_X]),
    .rtn_data   (rtn_data[ENGINE_X]),
    .rtn_credit (rtn_credit[ENGINE_X]),
    .push_valid (push_valid[ENGINE_X]),
    .push_tag   (push_tag[ENGINE_X]),
    .push_data  (push_data[ENGINE_X]),
    .push_delivered (push_delivered[ENGINE_X])
  );

  cre_pair_fabric #(.ENGINE(ENGINE_Y)) u_fabric_y (
    .clk        (clk),
    .rst_n      (rst_n[ENGINE_Y]),
    .req_valid  (req_valid[ENGINE_Y]),
    .req_write  (req_write[ENGINE_Y]),
    .req_peer   (req_peer[ENGINE_Y]),
    .req_addr   (req_addr[ENGINE_Y]),
    .req_tag    (req_tag[ENGINE_Y]),
    .req_credit (req_credit[ENGINE_Y]),
    .req_done   (req_done[ENGINE_Y]),
    .wr_valid   (wr_valid[ENGINE_Y]),
    .wr_data    (wr_data[ENGINE_Y]),
    .rtn_valid  (rtn_valid[ENGINE_Y]),
    .rtn_tag    (rtn_tag[ENGINE_Y]),
    .rtn_data   (rtn_data[ENGINE_Y]),
    .rtn_credit (rtn_credit[ENGINE_Y]),
    .push_valid (push_valid[ENGINE_Y]),
    .push_tag   (push_tag[ENGINE_Y]),
    .push_data  (push_data[ENGINE_Y]),
    .push_delivered (push_delivered[ENGINE_Y])
  );

  // Links, each from one engine's pushes to the other's peer receive port
  cre_pair_link #(.SENDER(ENGINE_X)) u_link_xy (
    .clk            (clk),
    .sender_rst_n   (rst_n[ENGINE_X]),
    .receiver_rst_n (rst_n[ENGINE_Y]),
    .push_valid     (push_valid[ENGINE_X]),
    .push_tag       (push_tag[ENGINE_X]),
    .push_data      (push_data[ENGINE_X]),
    .push_delivered (push_delivered[ENGINE_X]),
    .push_credit    (prx_push_credit[ENGINE_X]),
    .prx_valid      (prx_valid[ENGINE_Y]),
    .prx_chunk      (prx_chunk[ENGINE_Y]),
    .prx_beat       (prx_beat[ENGINE_Y]),
    .prx_data       (prx_data[ENGINE_Y]),
    .prx_credit     (prx_credit[ENGINE_Y])
  );

  cre_pair_link #(.SENDER(ENGINE_Y)) u_link_yx (
    .clk            (clk),
    .sender_rst_n   (rst_n[ENGINE_Y]),
    .receiver_rst_n (rst_n[ENGINE_X]),
    .push_valid     (push_valid[ENGINE_Y]),
    .push_tag       (push_tag[ENGINE_Y]),
    .push_data      (push_data[ENGINE_Y]),
    .push_delivered (push_delivered[ENGINE_Y]),
    .push_credit    (prx_push_credit[ENGINE_Y]),
    .prx_valid      (prx_valid[ENGINE_X]),
    .prx_chunk      (prx_chunk[ENGINE_X]),
    .prx_beat       (prx_beat[ENGINE_X]),
    .prx_data       (prx_data[ENGINE_X]),
    .prx_credit     (prx_credit[ENGINE_X])
  );

  // Result checks
  cre_pair_checker #(.ENGINE(ENGINE_X)) u_check_x (
    .clk             (clk),
    .rst_n           (rst_n[ENGINE_X]),
    .req_valid       (req_valid[ENGINE_X]),
    .req_write       (req_write[ENGINE_X]),
    .req_peer        (req_peer[ENGINE_X]),
    .req_addr        (req_addr[ENGINE_X]),
    .req_tag         (req_tag[ENGINE_X]),
    .wr_data         (wr_data[ENGINE_X]),
    .req_done        (req_done[ENGINE_X]),
    .prx_valid       (prx_valid[ENGINE_X]),
    .prx_push_credit (prx_push_credit[ENGINE_X])
  );

  cre_pair_checker #(.ENGINE(ENGINE_Y)) u_check_y (
    .clk             (clk),
    .rst_n           (rst_n[ENGINE_Y]),
    .req_valid       (req_valid[ENGINE_Y]),
    .req_write       (req_write[ENGINE_Y]),
    .req_peer        (req_peer[ENGINE_Y]),
    .req_addr        (req_addr[ENGINE_Y]),
    .req_tag         (req_tag[ENGINE_Y]),
    .wr_data         (wr_data[ENGINE_Y]),
    .req_done        (req_done[ENGINE_Y]),
    .prx_valid       (prx_valid[ENGINE_Y]),
    .prx_push_credit (prx_push_credit[ENGINE_Y])
  );

  // Errors and the end of a run
  string test_name = "exchange_split";
  int errors = 0;
  string first_error;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_fabric_x.errors + u_fabric_y.errors + u_link_xy.errors + u_link_yx.errors +
           u_check_x.errors + u_check_y.errors + u_ahb_x.protocol_errors + u_ahb_y.protocol_errors;
  endfunction

  function automatic string first_reason();
    if (errors > 0) return first_error;
    if (u_check_x.errors > 0) return u_check_x.first_error;
    if (u_check_y.errors > 0) return u_check_y.first_error;
    if (u_fabric_x.errors > 0) return u_fabric_x.first_error;
    if (u_fabric_y.errors > 0) return u_fabric_y.first_error;
    if (u_link_xy.errors > 0) return u_link_xy.first_error;
    if (u_link_yx.errors > 0) return u_link_yx.first_error;
    if (u_ahb_x.protocol_errors > 0) return u_ahb_x.first_error;
    return u_ahb_y.first_error;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, total_errors(), first_reason());
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (total_errors() >= 20) begin
      finish_run();
    end
  end

  // Register access, one AHB master per engine
  task automatic read_register(int engine, bit [11:0] addr, output bit [31:0] data);
    bit error;
    if (engine == ENGINE_X) begin
      u_ahb_x.read(addr, data, error);
    end else begin
      u_ahb_y.read(addr, data, error);
    end
    if (error) begin
      fail($sformatf("%s: ERROR response to a read of 0x%03h", engine_name(engine), addr));
    end
  endtask

  task automatic ring(int engine, descriptor_t desc, output bit accepted, output bit word_error);
    if (engine == ENGINE_X) begin
      u_ahb_x.doorbell(desc, accepted, word_error);
    end else begin
      u_ahb_y.doorbell(desc, accepted, word_error);
    end
  endtask

  // The descriptor words alone, so that a later doorbell takes one transfer
  task automatic write_words(int engine, descriptor_t desc);
    bit [31:0] words[4];
    bit error;
    words = '{control_word(desc), desc.a, desc.b, desc.d};
    for (int w = 0; w < 4; w++) begin
      if (engine == ENGINE_X) begin
        u_ahb_x.write(REG_DESC0 + 12'(4 * w), words[w], error);
      end else begin
        u_ahb_y.write(REG_DESC0 + 12'(4 * w), words[w], error);
      end
      if (error) begin
        fail($sformatf("%s: ERROR response to a write of DESC%0d", engine_name(engine), w));
      end
    end
  endtask

  // Doorbell with the address phase at the next hclk edge, for a caller
  // just after an edge
  task automatic ring_aligned(int engine, output bit accepted);
    if (engine == ENGINE_X) begin
      u_ahb_x.ring(accepted, 1);
    end else begin
      u_ahb_y.ring(accepted, 1);
    end
  endtask

  task automatic wait_core_ready(int engine);
    bit [31:0] data;
    for (int i = 0; i < 50; i++) begin
      read_register(engine, REG_STATUS, data);
      if (data[0]) begin
        read_register(engine, REG_ID, data);
        if (data != ID_VALUE) begin
          fail($sformatf("%s: ID reads 0x%08h", engine_name(engine), data));
        end
        return;
      end
    end
    fail($sformatf("%s: STATUS.core_ready never rose", engine_name(engine)));
  endtask

  // Both resets fall before the first clock edge
  task automatic startup();
    #(100ps);
    rst_n = 2'b00;
    hresetn = 0;
    repeat (6) @(posedge clk);
    @(posedge hclk);
    #(200ps);
    hresetn = 1;
    @(posedge clk);
    #(100ps);
    rst_n = 2'b11;
    fork
      wait_core_ready(ENGINE_X);
      wait_core_ready(ENGINE_Y);
    join
  endtask

  // Beat address map of both engines
  localparam bit [31:0] SEND_SOURCE = 32'h0001_0000;
  localparam bit [31:0] REDUCE_SOURCE = 32'h0002_0000;
  localparam bit [31:0] REDUCE_DESTINATION = 32'h0003_0000;
  localparam bit [31:0] PUSH_ROUTE = 32'h0004_0000;
  localparam bit [31:0] UNUSED_SOURCE = 32'h0005_0000;
  localparam bit [31:0] SEND_B_SOURCE = 32'h0006_0000;
  localparam bit [31:0] LOCAL_SOURCE = 32'h0007_0000;
  localparam bit [31:0] LOCAL_B_SOURCE = 32'h0008_0000;
  localparam bit [31:0] LOCAL_DESTINATION = 32'h0009_0000;

  // Each engine's queue, and the stream segment of each entry. A segment
  // ends at a peer restart or a core reset, and its chunks count from 0.
  descriptor_t plan[2][$];
  int plan_segment[2][$];
  int segment[2] = '{0, 0};
  int send_offset[2] = '{0, 0};
  int receive_offset[2] = '{0, 0};
  int local_offset[2] = '{0, 0};

  function automatic void add(int engine, descriptor_t desc);
    plan[engine].push_back(desc);
    plan_segment[engine].push_back(segment[engine]);
  endfunction

  function automatic descriptor_t blank();
    descriptor_t desc;
    desc.op = 2'(OP_COPY);
    desc.fmt = 2'(FMT_FP32);
    desc.b_peer = 0;
    desc.d_peer = 0;
    desc.wait_all = 0;
    desc.fence = 0;
    desc.len = 0;
    desc.a = UNUSED_SOURCE;
    desc.b = UNUSED_SOURCE;
    desc.d = UNUSED_SOURCE;
    return desc;
  endfunction

  // A copy to the peer, or with local_b a reduce of two local operands to the peer
  function automatic void queue_send(int engine, int len, bit local_b = 0, int fmt = FMT_FP32);
    descriptor_t desc;
    desc = blank();
    desc.op = 2'(local_b ? OP_REDUCE : OP_COPY);
    desc.fmt = 2'(fmt);
    desc.d_peer = 1;
    desc.len = 16'(len);
    desc.a = SEND_SOURCE + 32'(send_offset[engine]);
    if (local_b) begin
      desc.b = SEND_B_SOURCE + 32'(send_offset[engine]);
    end
    desc.d = PUSH_ROUTE + 32'(send_offset[engine]);
    send_offset[engine] += len;
    add(engine, desc);
  endfunction

  // A reduce of local A and the peer's beats, or a copy of the peer's beats
  function automatic void queue_receive(int engine, int len, int op = OP_REDUCE, int fmt = FMT_FP32);
    descriptor_t desc;
    desc = blank();
    desc.op = 2'(op);
    desc.fmt = 2'(fmt);
    desc.b_peer = 1;
    desc.len = 16'(len);
    desc.a = REDUCE_SOURCE + 32'(receive_offset[engine]);
    desc.d = REDUCE_DESTINATION + 32'(receive_offset[engine]);
    receive_offset[engine] += len;
    add(engine, desc);
  endfunction

  // A reduce of local A and the peer's beats whose result is pushed back
  function automatic void queue_forward(int engine, int len, int fmt = FMT_FP32);
    descriptor_t desc;
    desc = blank();
    desc.op = 2'(OP_REDUCE);
    desc.fmt = 2'(fmt);
    desc.b_peer = 1;
    desc.d_peer = 1;
    desc.len = 16'(len);
    desc.a = REDUCE_SOURCE + 32'(receive_offset[engine]);
    desc.d = PUSH_ROUTE + 32'(send_offset[engine]);
    receive_offset[engine] += len;
    send_offset[engine] += len;
    add(engine, desc);
  endfunction

  // A copy or reduce within local memory
  function automatic void queue_local(int engine, int len, int op, int fmt = FMT_FP32);
    descriptor_t desc;
    desc = blank();
    desc.op = 2'(op);
    desc.fmt = 2'(fmt);
    desc.len = 16'(len);
    desc.a = LOCAL_SOURCE + 32'(local_offset[engine]);
    desc.b = LOCAL_B_SOURCE + 32'(local_offset[engine]);
    desc.d = LOCAL_DESTINATION + 32'(local_offset[engine]);
    local_offset[engine] += len;
    add(engine, desc);
  endfunction

  function automatic void queue_restart(int engine);
    descriptor_t desc;
    desc = blank();
    desc.op = 2'(OP_PEER_RESTART);
    segment[engine]++;
    add(engine, desc);
  endfunction

  // Send everything, then receive everything
  function automatic void plan_plain(int beats);
    for (int engine = 0; engine < 2; engine++) begin
      queue_send(engine, beats);
      queue_receive(engine, beats);
    end
  endfunction

  // Each part's receiving descriptor is queued ahead of its sending one
  function automatic void plan_split(int beats, int part_beats);
    for (int engine = 0; engine < 2; engine++) begin
      for (int offset = 0; offset < beats; offset += part_beats) begin
        int len;
        len = beats - offset < part_beats ? beats - offset : part_beats;
        queue_receive(engine, len);
        queue_send(engine, len);
      end
    end
  endfunction

  // Send part k ahead of receive part k, each part longer than a slot ring.
  // The two directions have parts of different lengths, each with a short
  // last chunk, and the receives change between copies and reduces.
  function automatic void plan_parts(int parts);
    int part_beats[2] = '{81, 70};
    for (int engine = 0; engine < 2; engine++) begin
      for (int k = 0; k < parts; k++) begin
        queue_send(engine, part_beats[engine]);
        if (k % 2 == 1) begin
          queue_receive(engine, part_beats[1 - engine], OP_COPY);
        end else begin
          queue_receive(engine, part_beats[1 - engine], OP_REDUCE, (k / 2) % 3);
        end
      end
    end
  endfunction

  // Two exchanges queued at once with a peer restart on both engines
  // between them. The second has engine_y receive first.
  function automatic void plan_restart();
    for (int engine = 0; engine < 2; engine++) begin
      queue_send(engine, 100);
      queue_receive(engine, 100, OP_REDUCE, FMT_FP16);
      queue_restart(engine);
    end
    queue_send(ENGINE_X, 90);
    queue_receive(ENGINE_X, 90, OP_REDUCE, FMT_BF16);
    queue_receive(ENGINE_Y, 90, OP_COPY);
    queue_send(ENGINE_Y, 90);
  endfunction

  // Usage rule of a send that reads operand B locally: parts of at most 16
  // chunks, send part k ahead of receive part k, equal parts both ways
  function automatic void plan_local_b();
    int part_beats[4] = '{64, 64, 64, 37};
    for (int engine = 0; engine < 2; engine++) begin
      for (int k = 0; k < 4; k++) begin
        queue_send(engine, part_beats[k], 1, k % 3);
        queue_receive(engine, part_beats[k], OP_REDUCE, (k + 1) % 3);
      end
    end
  endfunction

  // engine_x holds a forwarding reduce and a send as its two active
  // descriptors. Its outgoing stream must take the forward's chunks first,
  // and engine_y receives them in two descriptors whose data tells them
  // apart. In the first round a reduce with local B holds the forward back
  // until the send is active beside it, and in the second the forward is
  // still taking slots when the send comes.
  function automatic void plan_forward();
    int lengths[2][2] = '{'{8, 8}, '{40, 26}};
    queue_local(ENGINE_X, 32, OP_REDUCE);
    for (int round = 0; round < 2; round++) begin
      queue_forward(ENGINE_X, lengths[round][0], round);
      queue_send(ENGINE_X, lengths[round][1]);
      queue_send(ENGINE_Y, lengths[round][0]);
      queue_receive(ENGINE_Y, lengths[round][0], OP_REDUCE, round + 1);
      queue_receive(ENGINE_Y, lengths[round][1], OP_COPY);
    end
  endfunction

  // Exchange steps of 20-chunk parts, each send next to its receive in
  // either order, with local copies and reduces of local operands between
  // the steps
  function automatic void plan_between();
    for (int engine = 0; engine < 2; engine++) begin
      queue_send(engine, 80);
      queue_receive(engine, 80);
      queue_local(engine, 40, OP_COPY);
      queue_local(engine, 36, OP_REDUCE, FMT_FP16);
      queue_receive(engine, 77, OP_COPY);
      queue_send(engine, 77);
      queue_local(engine, 24, OP_REDUCE, FMT_BF16);
      queue_local(engine, 13, OP_COPY);
      queue_send(engine, 80, 0, FMT_FP32);
      queue_receive(engine, 80, OP_REDUCE, FMT_FP16);
    end
  endfunction

  // Reference results
  function automatic beat_t result_beat(int engine, descriptor_t desc, int i, beat_t peer_b);
    beat_t a;
    beat_t b;
    bit [1:0] op;
    a = initial_beat(engine, beat_addr_t'(desc.a) + beat_addr_t'(i));
    b = desc.b_peer ? peer_b : initial_beat(engine, beat_addr_t'(desc.b) + beat_addr_t'(i));
    if (desc.op == OP_COPY) begin
      op = desc.b_peer ? 2'd1 : 2'd0;
    end else begin
      op = 2'd2;
    end
    return ref_beat(op, desc.fmt, a, b);
  endfunction

  function automatic void expect_descriptor(int engine, int writes);
    if (engine == ENGINE_X) begin
      u_check_x.add_descriptor(writes);
    end else begin
      u_check_y.add_descriptor(writes);
    end
  endfunction

  function automatic void expect_push(int engine, bit [6:0] tag, beat_t data, int owner);
    if (engine == ENGINE_X) begin
      u_check_x.expect_push(tag, data, owner);
    end else begin
      u_check_y.expect_push(tag, data, owner);
    end
  endfunction

  function automatic void expect_local(int engine, beat_addr_t addr, beat_t data, int owner);
    if (engine == ENGINE_X) begin
      u_check_x.expect_local(addr, data, owner);
    end else begin
      u_check_y.expect_local(addr, data, owner);
    end
  endfunction

  function automatic int completed_bound(int engine);
    return engine == ENGINE_X ? u_check_x.completed_bound() : u_check_y.completed_bound();
  endfunction

  // Stream beats are keyed by segment, then 4 * chunk + beat counted from 0
  // without the modulo. Sends of local data are built first, then the
  // forwards, each from the other engine's sends, so a forward that takes
  // a forwarded stream has no reference.
  localparam int SEGMENT_KEYS = 1 << 20;

  int built[2] = '{0, 0};
  beat_t outgoing[2][int];
  int out_chunk[2] = '{0, 0};
  int out_segment[2] = '{0, 0};
  int in_chunk[2] = '{0, 0};
  int in_segment[2] = '{0, 0};

  // Key of each queued descriptor's first beat in either stream, -1 for none
  int out_key[2][$];
  int in_key[2][$];

  function automatic beat_t incoming_beat(int engine, int key);
    if (!outgoing[1 - engine].exists(key)) begin
      fail($sformatf("%s receives chunk %0d beat %0d of segment %0d, which %s never pushes", engine_name(engine),
                     (key % SEGMENT_KEYS) / 4, key % 4, key / SEGMENT_KEYS, engine_name(1 - engine)));
      return '0;
    end
    return outgoing[1 - engine][key];
  endfunction

  function automatic void build_expectations();
    descriptor_t desc;
    int seg;

    for (int engine = 0; engine < 2; engine++) begin
      for (int k = built[engine]; k < plan[engine].size(); k++) begin
        desc = plan[engine][k];
        seg = plan_segment[engine][k];
        expect_descriptor(engine, has_traffic(desc) ? int'(desc.len) : 0);
        out_key[engine].push_back(-1);
        in_key[engine].push_back(-1);
        if (!has_traffic(desc)) begin
          continue;
        end
        if (desc.d_peer) begin
          if (seg != out_segment[engine]) begin
            out_segment[engine] = seg;
            out_chunk[engine] = 0;
          end
          out_key[engine][k] = seg * SEGMENT_KEYS + 4 * out_chunk[engine];
          out_chunk[engine] += chunk_count(desc.len);
        end
        if (desc.b_peer) begin
          if (seg != in_segment[engine]) begin
            in_segment[engine] = seg;
            in_chunk[engine] = 0;
          end
          in_key[engine][k] = seg * SEGMENT_KEYS + 4 * in_chunk[engine];
          in_chunk[engine] += chunk_count(desc.len);
        end
      end
    end

    // Pushed results, sends first and forwards second
    for (int forward = 0; forward < 2; forward++) begin
      for (int engine = 0; engine < 2; engine++) begin
        for (int k = built[engine]; k < plan[engine].size(); k++) begin
          desc = plan[engine][k];
          if (out_key[engine][k] < 0 || desc.b_peer != forward) begin
            continue;
          end
          for (int i = 0; i < desc.len; i++) begin
            outgoing[engine][out_key[engine][k] + i] =
                result_beat(engine, desc, i, desc.b_peer ? incoming_beat(engine, in_key[engine][k] + i) : '0);
          end
        end
      end
    end

    // Expected pushes in stream order, and local results
    for (int engine = 0; engine < 2; engine++) begin
      for (int k = built[engine]; k < plan[engine].size(); k++) begin
        desc = plan[engine][k];
        if (!has_traffic(desc)) begin
          continue;
        end
        for (int i = 0; i < desc.len; i++) begin
          if (desc.d_peer) begin
            expect_push(engine, {5'((out_key[engine][k] % SEGMENT_KEYS) / 4 + i / 4), 2'(i % 4)},
                        outgoing[engine][out_key[engine][k] + i], k);
          end else begin
            expect_local(engine, beat_addr_t'(desc.d) + beat_addr_t'(i),
                         result_beat(engine, desc, i, desc.b_peer ? incoming_beat(engine, in_key[engine][k] + i) : '0),
                         k);
          end
        end
      end
    end

    built[ENGINE_X] = plan[ENGINE_X].size();
    built[ENGINE_Y] = plan[ENGINE_Y].size();
  endfunction

  // Doorbells and completion
  int first_doorbell_cycle = -1;
  int submitted[2] = '{0, 0};
  int counted_from[2] = '{0, 0};
  int completed_seen[2] = '{0, 0};

  task automatic submit_all(int engine);
    bit accepted;
    bit word_error;
    for (int k = submitted[engine]; k < plan[engine].size(); k++) begin
      ring(engine, plan[engine][k], accepted, word_error);
      if (first_doorbell_cycle < 0) begin
        first_doorbell_cycle = cycle;
      end
      if (word_error || !accepted) begin
        fail($sformatf("%s: descriptor %0d refused", engine_name(engine), k));
      end
    end
    submitted[engine] = plan[engine].size();
  endtask

  // COMPLETED counts from the engine's last core reset
  task automatic wait_completed(int engine);
    bit [31:0] data;
    int expected;
    expected = plan[engine].size() - counted_from[engine];
    forever begin
      read_register(engine, REG_COMPLETED, data);
      completed_seen[engine] = int'(data[15:0]);
      if (completed_seen[engine] > completed_bound(engine)) begin
        fail($sformatf("%s: COMPLETED reads %0d with the writes of only %0d descriptors reported performed",
                       engine_name(engine), completed_seen[engine], completed_bound(engine)));
      end
      if (completed_seen[engine] >= expected) begin
        return;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  function automatic bit all_quiet();
    return u_fabric_x.idle() && u_fabric_y.idle() && u_link_xy.idle() && u_link_yx.idle() &&
           u_check_x.all_written() && u_check_y.all_written();
  endfunction

  // Every push credit stands for one beat that the receiver expects, so
  // none is left once the streams are empty
  function automatic void check_credits_used();
    if (u_check_x.push_credits_held() != 0 || u_check_y.push_credits_held() != 0) begin
      fail($sformatf("push credits left unused with the streams empty: %0d at engine_x, %0d at engine_y",
                     u_check_x.push_credits_held(), u_check_y.push_credits_held()));
    end
  endfunction

  task automatic run_queued();
    build_expectations();
    $display("%s: %0d and %0d descriptors queued, %0d and %0d beats pushed by engine_x and engine_y",
             test_name, plan[ENGINE_X].size(), plan[ENGINE_Y].size(), u_check_x.push_expected(),
             u_check_y.push_expected());
    fork
      submit_all(ENGINE_X);
      submit_all(ENGINE_Y);
    join
    fork
      wait_completed(ENGINE_X);
      wait_completed(ENGINE_Y);
    join
    while (!all_quiet()) begin
      @(posedge clk);
    end
    check_credits_used();
  endtask

  // Core reset of one engine alone, held for 4 cycles of both clocks. With
  // ring_other, the other engine's next queued descriptor is rung in the
  // hclk cycle right after the one in which STATUS.core_ready of this
  // engine reads 1, and the rest of its queue follows at once.
  task automatic core_reset(int engine, bit ring_other = 0);
    bit [31:0] data;
    bit accepted;
    if (ring_other) begin
      write_words(1 - engine, plan[1 - engine][submitted[1 - engine]]);
    end
    @(posedge clk);
    #(300ps);
    rst_n[engine] = 0;
    repeat (5) @(posedge hclk);
    @(posedge clk);
    #(100ps);
    rst_n[engine] = 1;
    if (ring_other) begin
      data = 0;
      for (int i = 0; i < 50 && !data[0]; i++) begin
        read_register(engine, REG_STATUS, data);
      end
      ring_aligned(1 - engine, accepted);
      if (!accepted) begin
        fail($sformatf("%s: descriptor %0d refused", engine_name(1 - engine), submitted[1 - engine]));
      end
      submitted[1 - engine]++;
      fork
        submit_all(1 - engine);
        wait_core_ready(engine);
      join
    end else begin
      wait_core_ready(engine);
    end
    read_register(engine, REG_ISSUED, data);
    if (data[15:0] != 0) begin
      fail($sformatf("%s: ISSUED reads %0d after its core reset", engine_name(engine), data[15:0]));
    end
    read_register(engine, REG_COMPLETED, data);
    if (data[15:0] != 0) begin
      fail($sformatf("%s: COMPLETED reads %0d after its core reset", engine_name(engine), data[15:0]));
    end
    if (engine == ENGINE_X) begin
      u_check_x.restart_count();
    end else begin
      u_check_y.restart_count();
    end
    counted_from[engine] = plan[engine].size();
    submitted[engine] = plan[engine].size();
    segment[engine]++;
  endtask

  // Watchdog
  // A run hangs when no port of either engine has moved for hang_cycles,
  // and every run ends after watchdog_us.
  int hang_cycles = 4000;
  real watchdog_us = 100.0;
  int quiet_cycles = 0;
  bit hang_seen = 0;

  always @(posedge clk) begin
    if (first_doorbell_cycle >= 0 && !finished) begin
      if ((req_valid | rtn_valid | prx_valid | req_done | req_credit | rtn_credit | prx_credit |
           prx_push_credit) != 0) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (quiet_cycles == hang_cycles) begin
        hang_seen = 1;
      end
    end
  end

  task automatic engine_state(int engine);
    bit [31:0] completed;
    bit [31:0] issued;
    read_register(engine, REG_COMPLETED, completed);
    read_register(engine, REG_ISSUED, issued);
    if (engine == ENGINE_X) begin
      $display("WATCHDOG engine_x: ISSUED %0d, COMPLETED %0d of %0d", issued[15:0], completed[15:0],
               plan[engine].size() - counted_from[engine]);
      $display("WATCHDOG engine_x: request credits held %0d, due from the fabric %0d, push credits held %0d",
               u_fabric_x.engine_credits, u_fabric_x.credits_due(), u_check_x.push_credits_held());
      $display("WATCHDOG engine_x: pushes not yet delivered %0d, pushed %0d of %0d, local results %0d of %0d",
               u_fabric_x.push_serials.size(), u_check_x.push_beats, u_check_x.push_expected(),
               u_check_x.local_beats, u_check_x.local_expected());
      $display("WATCHDOG engine_x: peer beats received %0d, peer credits granted %0d, writes not reported %0d",
               u_check_x.peer_beats_in, u_link_yx.credits_granted, u_fabric_x.done_queue.size());
      $display("WATCHDOG link engine_x to engine_y: push credits due %0d, beats in the buffer %0d, delivered %0d",
               u_link_xy.credit_due.size(), u_link_xy.buffer.size(), u_link_xy.beats_delivered);
    end else begin
      $display("WATCHDOG engine_y: ISSUED %0d, COMPLETED %0d of %0d", issued[15:0], completed[15:0],
               plan[engine].size() - counted_from[engine]);
      $display("WATCHDOG engine_y: request credits held %0d, due from the fabric %0d, push credits held %0d",
               u_fabric_y.engine_credits, u_fabric_y.credits_due(), u_check_y.push_credits_held());
      $display("WATCHDOG engine_y: pushes not yet delivered %0d, pushed %0d of %0d, local results %0d of %0d",
               u_fabric_y.push_serials.size(), u_check_y.push_beats, u_check_y.push_expected(),
               u_check_y.local_beats, u_check_y.local_expected());
      $display("WATCHDOG engine_y: peer beats received %0d, peer credits granted %0d, writes not reported %0d",
               u_check_y.peer_beats_in, u_link_xy.credits_granted, u_fabric_y.done_queue.size());
      $display("WATCHDOG link engine_y to engine_x: push credits due %0d, beats in the buffer %0d, delivered %0d",
               u_link_yx.credit_due.size(), u_link_yx.buffer.size(), u_link_yx.beats_delivered);
    end
  endtask

  task automatic report_hang(string reason);
    int hang_cycle;
    hang_cycle = cycle;
    $display("WATCHDOG %s at cycle %0d, %0d cycles after the first doorbell", reason, hang_cycle,
             hang_cycle - first_doorbell_cycle);
    engine_state(ENGINE_X);
    engine_state(ENGINE_Y);
    fail($sformatf("watchdog: %s", reason));
    finish_run();
  endtask

  initial begin
    wait (hang_seen);
    report_hang($sformatf("hang, no port activity for %0d cycles", hang_cycles));
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    report_hang($sformatf("run still going after %0.1f us", watchdog_us));
  end

  // Runs
  int exchange_beats = 256;
  int part_chunks = 16;

  initial begin
    int last_done;
    int beats;
    int done_delay;
    int latency;
    int stall;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("hang_cycles=%d", hang_cycles));
    void'($value$plusargs("part_chunks=%d", part_chunks));
    if ($value$plusargs("done_delay=%d", done_delay)) begin
      u_fabric_x.done_delay_min = done_delay;
      u_fabric_x.done_delay_max = done_delay;
      u_fabric_y.done_delay_min = done_delay;
      u_fabric_y.done_delay_max = done_delay;
    end
    if ($value$plusargs("push_credit_latency=%d", latency)) begin
      u_link_xy.credit_latency_max = latency;
      u_link_yx.credit_latency_max = latency;
    end
    if ($value$plusargs("link_stall=%d", stall)) begin
      u_link_xy.stall_percent = stall;
      u_link_yx.stall_percent = stall;
    end
    if ($test$plusargs("corrupt")) begin
      u_fabric_x.corrupt_enable = 1;
      u_fabric_x.corrupt_addr = beat_addr_t'(SEND_SOURCE) + 5;
    end

    startup();
    case (test_name)
      "exchange_plain": plan_plain(exchange_beats);
      "exchange_split": plan_split(exchange_beats, 4 * part_chunks);
      "exchange_parts": plan_parts(3);
      "exchange_restart": plan_restart();
      "exchange_reset": plan_plain(100);
      "exchange_local_b": plan_local_b();
      "exchange_forward": plan_forward();
      "exchange_between": plan_between();
      "exchange_ready": plan_plain(100);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    run_queued();

    // The same with engine_y's restart at the earliest that the usage rule
    // allows, and its receive ahead of its send, so that its first peer
    // credits reach engine_x as soon after the reset as they can
    if (test_name == "exchange_ready") begin
      queue_restart(ENGINE_Y);
      queue_receive(ENGINE_Y, 90, OP_COPY);
      queue_send(ENGINE_Y, 90);
      core_reset(ENGINE_X, 1);
      queue_send(ENGINE_X, 90);
      queue_receive(ENGINE_X, 90, OP_REDUCE, FMT_BF16);
      run_queued();
      $display("engine_x took its first push credit after its reset in cycle E2+%0d", u_check_x.first_push_credit);
    end

    // The stream was empty, so engine_x alone is reset and engine_y restarts its numbers
    if (test_name == "exchange_reset") begin
      core_reset(ENGINE_X);
      queue_restart(ENGINE_Y);
      queue_send(ENGINE_X, 90);
      queue_receive(ENGINE_X, 90, OP_REDUCE, FMT_BF16);
      queue_send(ENGINE_Y, 90);
      queue_receive(ENGINE_Y, 90, OP_COPY);
      run_queued();
      $display("engine_x took its first push credit after its reset in cycle E2+%0d", u_check_x.first_push_credit);
    end

    $display("traffic engine_x: %0d reads, %0d local writes, %0d pushes, at most %0d pushes undelivered",
             u_fabric_x.reads, u_fabric_x.local_writes, u_fabric_x.pushes, u_fabric_x.most_pushes_undelivered);
    $display("traffic engine_y: %0d reads, %0d local writes, %0d pushes, at most %0d pushes undelivered",
             u_fabric_y.reads, u_fabric_y.local_writes, u_fabric_y.pushes, u_fabric_y.most_pushes_undelivered);
    $display("links: at most %0d and %0d beats buffered, %0d and %0d push credits held, engine_x to engine_y first",
             u_link_xy.most_beats_buffered, u_link_yx.most_beats_buffered, u_link_xy.most_credits_held,
             u_link_yx.most_credits_held);
    last_done = u_fabric_x.last_done_cycle > u_fabric_y.last_done_cycle ? u_fabric_x.last_done_cycle
                                                                        : u_fabric_y.last_done_cycle;
    beats = u_check_x.local_beats + u_check_x.push_beats + u_check_y.local_beats + u_check_y.push_beats;
    $display("%s: %0d result beats from the first doorbell in cycle %0d to the last req_done in cycle %0d",
             test_name, beats, first_doorbell_cycle, last_done);
    $display("FIGURE exchange_beats_per_100_cycles %0d", 100 * beats / (last_done - first_doorbell_cycle));
    $display("FIGURE exchange_cycles %0d", last_done - first_doorbell_cycle);
    finish_run();
  end

endmodule
