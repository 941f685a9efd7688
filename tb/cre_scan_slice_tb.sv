// Scan shift through the two chains of a slice netlist
module cre_scan_slice_tb;

    logic       clock;
    logic [1:0] scan_in;
    logic [1:0] scan_out;

    cre_scan_shifter #(
        .CHAINS(2)
    ) u_shifter (
        .clock   (clock),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    cre_slice dut (
        .clk         (clock),
        .rst_n       (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .fill_a_valid(1'b0),
        .fill_a_addr (7'd0),
        .fill_a_data (128'd0),
        .fill_b_valid(1'b0),
        .fill_b_addr (7'd0),
        .fill_b_data (128'd0),
        .drain_valid (1'b0),
        .drain_addr  (7'd0),
        .drain_op    (2'd0),
        .drain_fmt   (2'd0),
        .res_valid   (),
        .res_data    ()
    );

endmodule
