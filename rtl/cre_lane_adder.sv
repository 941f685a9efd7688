// One floating-point add path of a lane, FP32, FP16 or BF16 by fmt
//
// Operands arrive unpacked, with the fraction left-aligned in a MANTISSA-1 bit
// field, so one datapath serves every format and only the rounding position
// and the exponent limit change with fmt. The larger magnitude is chosen in
// the first stage, so the add never produces a negative result. The last
// stage is combinational, and the lane registers its result.
module cre_lane_adder #(
    parameter  int MANTISSA     = 24,
    localparam int RESULT_WIDTH = MANTISSA > 11 ? 32 : 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    valid,
    input  logic [1:0]              fmt,
    input  logic                    sign_a,
    input  logic [7:0]              exponent_a,
    input  logic [MANTISSA-2:0]     fraction_a,
    input  logic                    sign_b,
    input  logic [7:0]              exponent_b,
    input  logic [MANTISSA-2:0]     fraction_b,
    output logic [RESULT_WIDTH-1:0] result
);

    // Sum width: carry, mantissa, guard, round and sticky
    localparam int WIDTH = MANTISSA + 4;
    localparam int SHIFT = $clog2(WIDTH);

    localparam logic [1:0] FMT_FP16 = 2'd1;
    localparam logic [1:0] FMT_BF16 = 2'd2;

    function automatic logic [SHIFT-1:0] leading_zeros(input logic [WIDTH-1:0] value);
        leading_zeros = SHIFT'(WIDTH);
        for (int i = 0; i < WIDTH; i++) begin
            if (value[i]) begin
                leading_zeros = SHIFT'(WIDTH - 1 - i);
            end
        end
    endfunction

    logic [1:0] stage_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[0], valid};
        end
    end

    // Stage 1: classify, compare magnitudes, swap
    logic                half;
    logic                brain;
    logic [7:0]          exponent_special;
    logic                maximum_a;
    logic                maximum_b;
    logic                nan_a;
    logic                nan_b;
    logic                infinite_a;
    logic                infinite_b;
    logic                normal_a;
    logic                normal_b;
    logic [7:0]          effective_a;
    logic [7:0]          effective_b;
    logic                a_larger;
    logic                same_magnitude;
    logic                subtract;
    logic [7:0]          distance_ab;
    logic [7:0]          distance_ba;
    logic [7:0]          distance;
    logic [SHIFT-1:0]    align_shift;

    assign half           = fmt == FMT_FP16;
    assign brain          = fmt == FMT_BF16;
    assign exponent_special = half ? 8'd31 : 8'd255;

    assign maximum_a  = exponent_a == exponent_special;
    assign maximum_b  = exponent_b == exponent_special;
    assign nan_a      = maximum_a & |fraction_a;
    assign nan_b      = maximum_b & |fraction_b;
    assign infinite_a = maximum_a & ~|fraction_a;
    assign infinite_b = maximum_b & ~|fraction_b;

    // Subnormals take exponent 1 with a zero hidden bit
    assign normal_a    = |exponent_a;
    assign normal_b    = |exponent_b;
    assign effective_a = {exponent_a[7:1], exponent_a[0] | ~normal_a};
    assign effective_b = {exponent_b[7:1], exponent_b[0] | ~normal_b};

    assign a_larger       = {exponent_a, fraction_a} >= {exponent_b, fraction_b};
    assign same_magnitude = {exponent_a, fraction_a} == {exponent_b, fraction_b};
    assign subtract       = sign_a ^ sign_b;

    assign distance_ab = effective_a - effective_b;
    assign distance_ba = effective_b - effective_a;
    assign distance    = a_larger ? distance_ab : distance_ba;

    // Any distance past the sum width only feeds the sticky bit
    assign align_shift = |distance[7:SHIFT] ? '1 : distance[SHIFT-1:0];

    logic                s1_sign;
    logic [7:0]          s1_exponent;
    logic [MANTISSA-1:0] s1_mantissa_a;
    logic [MANTISSA-1:0] s1_mantissa_b;
    logic                s1_a_larger;
    logic [SHIFT-1:0]    s1_shift;
    logic                s1_subtract;
    logic                s1_half;
    logic                s1_brain;
    logic                s1_nan;
    logic                s1_infinite;
    logic                s1_largest_finite;

    always_ff @(posedge clk) begin
        if (valid) begin
            s1_sign           <= subtract & same_magnitude ? 1'b0 : (a_larger ? sign_a : sign_b);
            s1_exponent       <= a_larger ? effective_a : effective_b;
            s1_mantissa_a     <= {normal_a, fraction_a};
            s1_mantissa_b     <= {normal_b, fraction_b};
            s1_a_larger       <= a_larger;
            s1_shift          <= align_shift;
            s1_subtract       <= subtract;
            s1_half           <= half;
            s1_brain          <= brain;
            s1_nan            <= nan_a | nan_b | (infinite_a & infinite_b & subtract);
            s1_infinite       <= infinite_a | infinite_b;
            s1_largest_finite <= a_larger ? exponent_a == exponent_special - 8'd1
                                          : exponent_b == exponent_special - 8'd1;
        end
    end

    // Stage 2: swap, align the smaller operand, collect sticky
    logic [MANTISSA-1:0] mantissa_big;
    logic [MANTISSA-1:0] mantissa_small;
    logic [WIDTH-2:0]    shifted;
    logic                lost;
    logic [WIDTH-2:0]    aligned;
    logic [WIDTH-1:0]    addend;
    logic [WIDTH-1:0]    limit;

    assign mantissa_big   = s1_a_larger ? s1_mantissa_a : s1_mantissa_b;
    assign mantissa_small = s1_a_larger ? s1_mantissa_b : s1_mantissa_a;
    assign shifted        = {mantissa_small, 3'b000} >> s1_shift;

    // Small mantissa bit i sits at position i+3 before the shift
    always_comb begin
        lost = 1'b0;
        for (int i = 0; i < MANTISSA; i++) begin
            lost = lost | (mantissa_small[i] & (32'(s1_shift) > i + 3));
        end
    end

    // Bits shifted past the sticky place are ORed into it
    assign aligned = {shifted[WIDTH-2:1], shifted[0] | lost};
    assign addend  = s1_subtract ? ~{1'b0, aligned} : {1'b0, aligned};

    // The normalizing shift must stop at exponent 1, so a marker bit caps
    // the leading-zero count for small exponents and gives subnormal results
    always_comb begin
        limit = '0;
        if (32'(s1_exponent) <= WIDTH - 1) begin
            limit[WIDTH - 1 - 32'(s1_exponent)] = 1'b1;
        end
    end

    logic                s2_sign;
    logic [7:0]          s2_exponent;
    logic [MANTISSA-1:0] s2_mantissa_big;
    logic [WIDTH-1:0]    s2_addend;
    logic [WIDTH-1:0]    s2_limit;
    logic                s2_subtract;
    logic                s2_half;
    logic                s2_brain;
    logic                s2_nan;
    logic                s2_infinite;
    logic                s2_largest_finite;

    always_ff @(posedge clk) begin
        if (stage_valid[0]) begin
            s2_sign           <= s1_sign;
            s2_exponent       <= s1_exponent;
            s2_mantissa_big   <= mantissa_big;
            s2_addend         <= addend;
            s2_limit          <= limit;
            s2_subtract       <= s1_subtract;
            s2_half           <= s1_half;
            s2_brain          <= s1_brain;
            s2_nan            <= s1_nan;
            s2_infinite       <= s1_infinite;
            s2_largest_finite <= s1_largest_finite;
        end
    end

    // Stage 3: add, count leading zeros
    logic [WIDTH-1:0] sum;
    logic [SHIFT-1:0] leading;

    assign sum     = {1'b0, s2_mantissa_big, 3'b000} + s2_addend + WIDTH'(s2_subtract);
    assign leading = leading_zeros(sum | s2_limit);

    logic             s3_sign;
    logic [7:0]       s3_exponent;
    logic [WIDTH-1:0] s3_sum;
    logic [SHIFT-1:0] s3_leading;
    logic             s3_half;
    logic             s3_brain;
    logic             s3_nan;
    logic             s3_infinite;

    // A carry out of the largest finite exponent overflows before rounding
    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            s3_sign     <= s2_sign;
            s3_exponent <= s2_exponent;
            s3_sum      <= sum;
            s3_leading  <= leading;
            s3_half     <= s2_half;
            s3_brain    <= s2_brain;
            s3_nan      <= s2_nan;
            s3_infinite <= s2_infinite | (s2_largest_finite & sum[WIDTH-1]);
        end
    end

    // Stage 4: normalize, round to nearest even, pack
    logic [WIDTH-1:0]    normalized;
    logic [7:0]          exponent_normal;
    logic [7:0]          exponent_field;
    logic                round_lsb;
    logic                round_guard;
    logic                round_sticky;
    logic                round_up;
    logic [MANTISSA+6:0] low_mask;
    logic [MANTISSA+6:0] rounded;
    logic [15:0]         packed_half;
    logic [15:0]         packed_brain;
    logic [RESULT_WIDTH-1:0] packed_single;

    assign normalized      = s3_sum << s3_leading;
    assign exponent_normal = s3_exponent + 8'd1 - 8'(s3_leading);
    assign exponent_field  = normalized[WIDTH-1] ? exponent_normal : 8'd0;

    // Result LSB, guard and sticky sit at fixed places after the shift
    always_comb begin
        low_mask = '0;
        if (s3_half) begin
            round_lsb    = normalized[WIDTH-11];
            round_guard  = normalized[WIDTH-12];
            round_sticky = |normalized[WIDTH-13:0];
            for (int i = 0; i < MANTISSA - 11; i++) begin
                low_mask[i] = 1'b1;
            end
        end else if (s3_brain) begin
            round_lsb    = normalized[WIDTH-8];
            round_guard  = normalized[WIDTH-9];
            round_sticky = |normalized[WIDTH-10:0];
            for (int i = 0; i < MANTISSA - 8; i++) begin
                low_mask[i] = 1'b1;
            end
        end else begin
            round_lsb    = normalized[4];
            round_guard  = normalized[3];
            round_sticky = |normalized[2:0];
        end
    end

    // Ones below the result LSB let one incrementer round every format
    assign round_up = round_guard & (round_sticky | round_lsb);
    assign rounded  = ({exponent_field, normalized[WIDTH-2:4]} | low_mask) + (MANTISSA+7)'(round_up);

    always_comb begin
        if (s3_nan) begin
            packed_half  = 16'h7e00;
            packed_brain = 16'h7fc0;
        end else if (s3_infinite) begin
            packed_half  = {s3_sign, 15'h7c00};
            packed_brain = {s3_sign, 15'h7f80};
        end else begin
            packed_half  = {s3_sign, rounded[MANTISSA+3:MANTISSA-11]};
            packed_brain = {s3_sign, rounded[MANTISSA+6:MANTISSA-8]};
        end
    end

    if (RESULT_WIDTH == 32) begin : g_single
        always_comb begin
            if (s3_nan) begin
                packed_single = 32'h7fc0_0000;
            end else if (s3_infinite) begin
                packed_single = {s3_sign, 31'h7f80_0000};
            end else begin
                packed_single = {s3_sign, rounded};
            end
        end
    end else begin : g_no_single
        assign packed_single = packed_half;
    end

    always_comb begin
        if (s3_half) begin
            result = RESULT_WIDTH'(packed_half);
        end else if (s3_brain) begin
            result = RESULT_WIDTH'(packed_brain);
        end else begin
            result = packed_single;
        end
    end

endmodule
