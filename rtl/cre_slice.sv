// Slice: 16 bytes of every beat, staged per operand and reduced by the lanes
//
// Fill commands write operand A and B beats into two SRAM pairs, addressed
// by {slot, beat}. A drain reads one entry of both operands, registers the
// SRAM data, runs it through the lanes and registers the result, so a drain
// at the pins comes back on res_data exactly 8 cycles later. Every port is
// registered next to its pin.
module cre_slice #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic         fill_a_valid,
    input  logic [6:0]   fill_a_addr,
    input  logic [127:0] fill_a_data,
    input  logic         fill_b_valid,
    input  logic [6:0]   fill_b_addr,
    input  logic [127:0] fill_b_data,
    input  logic         drain_valid,
    input  logic [6:0]   drain_addr,
    input  logic [1:0]   drain_op,
    input  logic [1:0]   drain_fmt,
    output logic         res_valid,
    output logic [127:0] res_data
);

    // Fewer lanes would need 4/LANES cycles a beat, which the top never
    // issues. Any other count fails to elaborate on the missing module below.
    if (LANES != 4) begin : g_lanes_unsupported
        cre_slice_needs_four_lanes u_lanes_unsupported ();
    end

    localparam logic [1:0] OP_PASS_A = 2'd0;
    localparam logic [1:0] OP_PASS_B = 2'd1;

    // Chains are stitched in layout
    logic scan_unused;

    assign scan_unused = ^{scan_en, scan_in};
    assign scan_out    = 2'b00;

    // Reset pin register
    logic rst_n_q;

    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // Pin registers
    logic         fill_a_valid_q;
    logic [6:0]   fill_a_addr_q;
    logic [127:0] fill_a_data_q;
    logic         fill_b_valid_q;
    logic [6:0]   fill_b_addr_q;
    logic [127:0] fill_b_data_q;
    logic         drain_valid_q;
    logic [6:0]   drain_addr_q;
    logic [1:0]   drain_op_q;
    logic [1:0]   drain_fmt_q;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            fill_a_valid_q <= 1'b0;
            fill_b_valid_q <= 1'b0;
            drain_valid_q  <= 1'b0;
        end else begin
            fill_a_valid_q <= fill_a_valid;
            fill_b_valid_q <= fill_b_valid;
            drain_valid_q  <= drain_valid;
        end
    end

    // Load every cycle, so that a pin drives one register and no enable tree
    always_ff @(posedge clk) begin
        fill_a_addr_q <= fill_a_addr;
        fill_a_data_q <= fill_a_data;
        fill_b_addr_q <= fill_b_addr;
        fill_b_data_q <= fill_b_data;
        drain_addr_q  <= drain_addr;
        drain_op_q    <= drain_op;
        drain_fmt_q   <= drain_fmt;
    end

    // Staging SRAMs, read only for the operands the op needs
    logic        read_a;
    logic        read_b;
    logic [63:0] stage_a_low_data;
    logic [63:0] stage_a_high_data;
    logic [63:0] stage_b_low_data;
    logic [63:0] stage_b_high_data;

    assign read_a = drain_valid_q & (drain_op_q != OP_PASS_B);
    assign read_b = drain_valid_q & (drain_op_q != OP_PASS_A);

    cre_sram_2p u_stage_a_low (
        .clk           (clk),
        .write_enable  (fill_a_valid_q),
        .write_address (fill_a_addr_q),
        .write_data    (fill_a_data_q[63:0]),
        .read_enable   (read_a),
        .read_address  (drain_addr_q),
        .read_data     (stage_a_low_data)
    );

    cre_sram_2p u_stage_a_high (
        .clk           (clk),
        .write_enable  (fill_a_valid_q),
        .write_address (fill_a_addr_q),
        .write_data    (fill_a_data_q[127:64]),
        .read_enable   (read_a),
        .read_address  (drain_addr_q),
        .read_data     (stage_a_high_data)
    );

    cre_sram_2p u_stage_b_low (
        .clk           (clk),
        .write_enable  (fill_b_valid_q),
        .write_address (fill_b_addr_q),
        .write_data    (fill_b_data_q[63:0]),
        .read_enable   (read_b),
        .read_address  (drain_addr_q),
        .read_data     (stage_b_low_data)
    );

    cre_sram_2p u_stage_b_high (
        .clk           (clk),
        .write_enable  (fill_b_valid_q),
        .write_address (fill_b_addr_q),
        .write_data    (fill_b_data_q[127:64]),
        .read_enable   (read_b),
        .read_address  (drain_addr_q),
        .read_data     (stage_b_high_data)
    );

    // Read cycle control
    logic       read_valid;
    logic       read_a_q;
    logic       read_b_q;
    logic [1:0] read_op;
    logic [1:0] read_fmt;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= drain_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_valid_q) begin
            read_a_q <= read_a;
            read_b_q <= read_b;
            read_op  <= drain_op_q;
            read_fmt <= drain_fmt_q;
        end
    end

    // The SRAM output is late, so it is registered before the lanes
    logic         operand_valid;
    logic [1:0]   operand_op;
    logic [1:0]   operand_fmt;
    logic [127:0] operand_a;
    logic [127:0] operand_b;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            operand_op  <= read_op;
            operand_fmt <= read_fmt;
        end
        if (read_valid & read_a_q) begin
            operand_a <= {stage_a_high_data, stage_a_low_data};
        end
        if (read_valid & read_b_q) begin
            operand_b <= {stage_b_high_data, stage_b_low_data};
        end
    end

    // Lanes
    logic [LANES-1:0] lane_valid;
    logic [127:0]     lane_result;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        cre_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n_q),
            .valid        (operand_valid),
            .fmt          (operand_fmt),
            .op           (operand_op),
            .a            (operand_a[32*lane +: 32]),
            .b            (operand_b[32*lane +: 32]),
            .result_valid (lane_valid[lane]),
            .result       (lane_result[32*lane +: 32])
        );
    end

    // Result register
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= &lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (&lane_valid) begin
            res_data <= lane_result;
        end
    end

endmodule
