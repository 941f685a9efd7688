// Doorbells around the release of rst_n, with the crossing's reset synchronizers released an edge apart
//
// In zero-delay simulation every synchronizer of rst_n on hclk takes the
// release at the same edge. Metastability or unequal paths can make one take
// it an edge late, so each round holds the first stage of one of them at 0
// over that edge. The doorbell then goes in each of the cycles around the
// rise of core_ready. Every doorbell answered OKAY must be counted by ISSUED
// and complete, and every refused one must be counted by neither.
module cre_release_race_tb;
  import cre_tb_pkg::*;

  localparam int CYCLES_AFTER_RELEASE = 8;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  initial begin
    forever begin
      #(0.909ns / 2) clk = ~clk;
    end
  end

  // hclk at an unrelated phase
  initial begin
    #(370ps);
    forever begin
      #(1ns) hclk = ~hclk;
    end
  end

  logic         req_valid;
  logic         req_write;
  logic         req_peer;
  logic [63:0]  req_addr;
  logic [6:0]   req_tag;
  logic         wr_valid;
  logic [511:0] wr_data;
  logic         rtn_credit;
  logic         prx_credit;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [11:0]  scan_out;

  // Single slave, so HREADY is the slave's own HREADYOUT
  logic ahb_ready;
  assign ahb_ready = ahb_readyout;

  // Zero-length copies need no fabric or peer traffic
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
    .req_credit      (1'b0),
    .req_done        (1'b0),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .rtn_valid       (1'b0),
    .rtn_tag         (7'd0),
    .rtn_data        (512'd0),
    .rtn_credit      (rtn_credit),
    .prx_valid       (1'b0),
    .prx_chunk       (5'd0),
    .prx_beat        (2'd0),
    .prx_data        (512'd0),
    .prx_credit      (prx_credit),
    .prx_push_credit (1'b0),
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

  int errors = 0;
  int accepted_rounds = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    bit error;
    u_ahb.read(addr, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h answered ERROR", addr));
    end
  endtask

  // held 0 holds the core reset synchronizer, 1 the core_ready one.
  // The doorbell's address phase is in the hclk cycle that follows the
  // edge after_edge edges after the first edge that sees rst_n high.
  task automatic round(int held, int after_edge);
    bit error;
    bit [31:0] issued;
    bit [31:0] completed;
    bit [31:0] status;

    #($urandom_range(700) * 1ps);
    rst_n = 0;
    repeat (6) @(posedge hclk);

    @(posedge clk);
    #(100ps);
    rst_n = 1;
    if (held == 0) begin
      force dut.u_cdc.u_sync_core_reset.first_stage = 1'b0;
    end else begin
      force dut.u_cdc.u_sync_core_ready.first_stage = 1'b0;
    end
    @(posedge hclk);
    #(200ps);
    release dut.u_cdc.u_sync_core_reset.first_stage;
    release dut.u_cdc.u_sync_core_ready.first_stage;
    repeat (after_edge) @(posedge hclk);
    #(200ps);
    u_ahb.write(REG_DOORBELL, 32'h1, error, 1);

    repeat (40) @(posedge hclk);
    read_register(REG_ISSUED, issued);
    read_register(REG_COMPLETED, completed);
    read_register(REG_STATUS, status);
    $display("held %s synchronizer, doorbell %0d edges after the release: %s, ISSUED %0d, COMPLETED %0d",
             held == 0 ? "core reset" : "core_ready", after_edge, error ? "ERROR" : "OKAY",
             issued[15:0], completed[15:0]);
    if (!error) begin
      accepted_rounds++;
      if (issued[15:0] != 1 || completed[15:0] != 1) begin
        fail($sformatf("doorbell answered OKAY %0d edges after the release, then ISSUED %0d and COMPLETED %0d",
                       after_edge, issued[15:0], completed[15:0]));
      end
    end else begin
      if (issued[15:0] != 0 || completed[15:0] != 0 || !status[2]) begin
        fail($sformatf("doorbell refused %0d edges after the release, then ISSUED %0d, COMPLETED %0d, refused %b",
                       after_edge, issued[15:0], completed[15:0], status[2]));
      end
      u_ahb.write(REG_STATUS, 32'h4, error);
    end
  endtask

  initial begin
    #(100ps);
    repeat (4) @(posedge hclk);
    #(200ps);
    hresetn = 1;
    for (int held = 0; held < 2; held++) begin
      for (int after_edge = 0; after_edge < CYCLES_AFTER_RELEASE; after_edge++) begin
        round(held, after_edge);
      end
    end
    if (accepted_rounds < 2) begin
      fail($sformatf("only %0d doorbells accepted, so no round followed the rise of core_ready", accepted_rounds));
    end
    if (errors == 0) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL: %0d errors", errors);
      $error("release race failed");
    end
    $finish;
  end

  initial begin
    #(20us);
    $display("RACE FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
