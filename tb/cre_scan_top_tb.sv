// Scan shift through the twelve chains of the top netlist and its four slices
module cre_scan_top_tb;

    logic        clock;
    logic [11:0] scan_in;
    logic [11:0] scan_out;

    cre_scan_shifter #(
        .CHAINS(12)
    ) u_shifter (
        .clock   (clock),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    // Both clocks shift on the same edges
    cre_top dut (
        .clk         (clock),
        .rst_n       (1'b1),
        .hclk        (clock),
        .hresetn     (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .req_valid   (),
        .req_write   (),
        .req_peer    (),
        .req_addr    (),
        .req_tag     (),
        .req_credit  (1'b0),
        .req_done    (1'b0),
        .wr_valid    (),
        .wr_data     (),
        .rtn_valid   (1'b0),
        .rtn_tag     (7'd0),
        .rtn_data    (512'd0),
        .rtn_credit  (),
        .prx_valid   (1'b0),
        .prx_chunk   (5'd0),
        .prx_beat    (2'd0),
        .prx_data    (512'd0),
        .prx_credit  (),
        .prx_push_credit (1'b0),
        .ahb_sel     (1'b0),
        .ahb_addr    (12'd0),
        .ahb_trans   (2'd0),
        .ahb_write   (1'b0),
        .ahb_size    (3'd0),
        .ahb_wdata   (32'd0),
        .ahb_ready   (1'b1),
        .ahb_rdata   (),
        .ahb_readyout(),
        .ahb_resp    ()
    );

endmodule
