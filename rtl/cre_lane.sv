// Adder lane: one FP32 sum or two FP16/BF16 sums per cycle
//
// The wide add path does FP32, or element 0 of a 16-bit pair, and a narrow
// path does element 1, both in four stages (unpack and compare, align, add
// and count, normalize and round). A copy bypasses the adders through a
// matching delay, so passed words come out bit for bit, NaNs included.
module cre_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        valid,
    input  logic [1:0]  fmt,
    input  logic [1:0]  op,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        result_valid,
    output logic [31:0] result
);

    localparam logic [1:0] FMT_FP16 = 2'd1;
    localparam logic [1:0] FMT_BF16 = 2'd2;

    logic pass;
    logic paired;
    logic wide_valid;
    logic narrow_valid;

    assign pass         = ~op[1];
    assign paired       = fmt == FMT_FP16 || fmt == FMT_BF16;
    assign wide_valid   = valid & ~pass;
    assign narrow_valid = valid & ~pass & paired;

    // Element 0 or FP32 fields
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic [22:0] fraction_a;
    logic [22:0] fraction_b;

    always_comb begin
        case (fmt)
            FMT_FP16: begin
                exponent_a = {3'b000, a[14:10]};
                exponent_b = {3'b000, b[14:10]};
                fraction_a = {a[9:0], 13'd0};
                fraction_b = {b[9:0], 13'd0};
            end
            FMT_BF16: begin
                exponent_a = a[14:7];
                exponent_b = b[14:7];
                fraction_a = {a[6:0], 16'd0};
                fraction_b = {b[6:0], 16'd0};
            end
            default: begin
                exponent_a = a[30:23];
                exponent_b = b[30:23];
                fraction_a = a[22:0];
                fraction_b = b[22:0];
            end
        endcase
    end

    logic [31:0] wide_result;

    cre_lane_adder #(
        .MANTISSA (24)
    ) u_wide (
        .clk        (clk),
        .rst_n      (rst_n),
        .valid      (wide_valid),
        .fmt        (fmt),
        .sign_a     (paired ? a[15] : a[31]),
        .exponent_a (exponent_a),
        .fraction_a (fraction_a),
        .sign_b     (paired ? b[15] : b[31]),
        .exponent_b (exponent_b),
        .fraction_b (fraction_b),
        .result     (wide_result)
    );

    // Element 1 fields
    logic [7:0] high_exponent_a;
    logic [7:0] high_exponent_b;
    logic [9:0] high_fraction_a;
    logic [9:0] high_fraction_b;

    assign high_exponent_a = fmt == FMT_FP16 ? {3'b000, a[30:26]} : a[30:23];
    assign high_exponent_b = fmt == FMT_FP16 ? {3'b000, b[30:26]} : b[30:23];
    assign high_fraction_a = fmt == FMT_FP16 ? a[25:16] : {a[22:16], 3'd0};
    assign high_fraction_b = fmt == FMT_FP16 ? b[25:16] : {b[22:16], 3'd0};

    logic [15:0] narrow_result;

    cre_lane_adder #(
        .MANTISSA (11)
    ) u_narrow (
        .clk        (clk),
        .rst_n      (rst_n),
        .valid      (narrow_valid),
        .fmt        (fmt),
        .sign_a     (a[31]),
        .exponent_a (high_exponent_a),
        .fraction_a (high_fraction_a),
        .sign_b     (b[31]),
        .exponent_b (high_exponent_b),
        .fraction_b (high_fraction_b),
        .result     (narrow_result)
    );

    // Copy delay and control
    logic [2:0]  stage_valid;
    logic [2:0]  stage_pass;
    logic [2:0]  stage_paired;
    logic [31:0] copy_1;
    logic [31:0] copy_2;
    logic [31:0] copy_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            result_valid <= 1'b0;
        end else begin
            stage_valid  <= {stage_valid[1:0], valid};
            result_valid <= stage_valid[2];
        end
    end

    always_ff @(posedge clk) begin
        if (valid) begin
            stage_pass[0]   <= pass;
            stage_paired[0] <= paired;
        end
        if (stage_valid[0]) begin
            stage_pass[1]   <= stage_pass[0];
            stage_paired[1] <= stage_paired[0];
        end
        if (stage_valid[1]) begin
            stage_pass[2]   <= stage_pass[1];
            stage_paired[2] <= stage_paired[1];
        end
    end

    always_ff @(posedge clk) begin
        if (valid & pass) begin
            copy_1 <= op[0] ? b : a;
        end
        if (stage_valid[0] & stage_pass[0]) begin
            copy_2 <= copy_1;
        end
        if (stage_valid[1] & stage_pass[1]) begin
            copy_3 <= copy_2;
        end
    end

    // Result register
    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            if (stage_pass[2]) begin
                result <= copy_3;
            end else if (stage_paired[2]) begin
                result <= {narrow_result, wide_result[15:0]};
            end else begin
                result <= wide_result;
            end
        end
    end

endmodule
