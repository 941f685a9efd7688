// Bit-exact reference for the engine's copy and reduce beats
package cre_ref_pkg;

  // Significands are placed this far up a 64-bit word before alignment.
  // Any bit shifted out below the word is then far under the rounding point,
  // so folding it into a sticky bit gives the same result as the exact sum.
  localparam int GUARD_BITS = 32;

  function automatic int leading_one(input logic [63:0] value);
    leading_one = -1;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        leading_one = i;
      end
    end
  endfunction

  // IEEE 754 sum for a format of exponent_bits and fraction_bits, right-aligned in 32 bits
  function automatic logic [31:0] add_float(input logic [31:0] a,
                                            input logic [31:0] b,
                                            input int exponent_bits,
                                            input int fraction_bits);
    int          max_exponent;
    int          sign_bit;
    logic [31:0] fraction_mask;
    logic [31:0] infinity;
    logic [31:0] quiet_nan;
    logic        sign_a;
    logic        sign_b;
    int          exponent_a;
    int          exponent_b;
    logic [31:0] fraction_a;
    logic [31:0] fraction_b;
    logic        nan_a;
    logic        nan_b;
    logic        inf_a;
    logic        inf_b;
    logic [63:0] significand_a;
    logic [63:0] significand_b;
    logic        sign_larger;
    logic        sign_smaller;
    int          exponent_larger;
    logic [63:0] larger;
    logic [63:0] smaller;
    int          distance;
    logic [63:0] aligned;
    logic [63:0] magnitude;
    int          top;
    int          exponent;
    int          shift;
    logic [63:0] kept;
    logic        round_bit;
    logic        sticky;
    logic [63:0] encoded;

    // Format constants
    max_exponent = (1 << exponent_bits) - 1;
    sign_bit = exponent_bits + fraction_bits;
    fraction_mask = (32'd1 << fraction_bits) - 32'd1;
    infinity = 32'(max_exponent) << fraction_bits;
    quiet_nan = infinity | (32'd1 << (fraction_bits - 1));

    // Unpack
    sign_a = a[sign_bit];
    sign_b = b[sign_bit];
    exponent_a = int'((a >> fraction_bits) & 32'(max_exponent));
    exponent_b = int'((b >> fraction_bits) & 32'(max_exponent));
    fraction_a = a & fraction_mask;
    fraction_b = b & fraction_mask;

    // NaN and infinity
    nan_a = (exponent_a == max_exponent) && (fraction_a != 0);
    nan_b = (exponent_b == max_exponent) && (fraction_b != 0);
    inf_a = (exponent_a == max_exponent) && (fraction_a == 0);
    inf_b = (exponent_b == max_exponent) && (fraction_b == 0);
    if (nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b))) begin
      return quiet_nan;
    end
    if (inf_a) begin
      return a;
    end
    if (inf_b) begin
      return b;
    end

    // Integer significands, with subnormals on the exponent of the smallest normal
    significand_a = 64'(fraction_a);
    significand_b = 64'(fraction_b);
    if (exponent_a == 0) begin
      exponent_a = 1;
    end else begin
      significand_a[fraction_bits] = 1'b1;
    end
    if (exponent_b == 0) begin
      exponent_b = 1;
    end else begin
      significand_b[fraction_bits] = 1'b1;
    end

    // Order by magnitude
    if ((exponent_a > exponent_b) || ((exponent_a == exponent_b) && (significand_a >= significand_b))) begin
      sign_larger = sign_a;
      sign_smaller = sign_b;
      exponent_larger = exponent_a;
      larger = significand_a << GUARD_BITS;
      smaller = significand_b << GUARD_BITS;
      distance = exponent_a - exponent_b;
    end else begin
      sign_larger = sign_b;
      sign_smaller = sign_a;
      exponent_larger = exponent_b;
      larger = significand_b << GUARD_BITS;
      smaller = significand_a << GUARD_BITS;
      distance = exponent_b - exponent_a;
    end

    // Align with sticky
    if (distance > 63) begin
      distance = 63;
    end
    aligned = smaller >> distance;
    if ((aligned << distance) != smaller) begin
      aligned[0] = 1'b1;
    end

    // Add or subtract
    if (sign_larger == sign_smaller) begin
      magnitude = larger + aligned;
    end else begin
      magnitude = larger - aligned;
    end
    if (magnitude == 0) begin
      return 32'(sign_a & sign_b) << sign_bit;
    end

    // Normalize, or stop at the subnormal exponent
    top = leading_one(magnitude);
    exponent = top + exponent_larger - fraction_bits - GUARD_BITS;
    if (exponent < 1) begin
      exponent = 1;
    end
    shift = exponent - exponent_larger + GUARD_BITS;

    // Round to nearest even
    if (shift <= 0) begin
      kept = magnitude << (-shift);
    end else begin
      kept = magnitude >> shift;
      round_bit = magnitude[shift - 1];
      sticky = (magnitude & ((64'd1 << (shift - 1)) - 64'd1)) != 0;
      if (round_bit && (sticky || kept[0])) begin
        kept = kept + 64'd1;
      end
    end

    // Pack
    // Adding the significand with its hidden bit onto exponent - 1 carries a
    // rounding overflow into the exponent and turns a subnormal into a normal.
    encoded = (64'(exponent - 1) << fraction_bits) + kept;
    if (encoded >= 64'(infinity)) begin
      encoded = 64'(infinity);
    end
    return (32'(sign_larger) << sign_bit) | encoded[31:0];
  endfunction

  function automatic logic [31:0] ref_add_fp32(input logic [31:0] a, input logic [31:0] b);
    return add_float(a, b, 8, 23);
  endfunction

  function automatic logic [15:0] ref_add_fp16(input logic [15:0] a, input logic [15:0] b);
    return 16'(add_float({16'd0, a}, {16'd0, b}, 5, 10));
  endfunction

  function automatic logic [15:0] ref_add_bf16(input logic [15:0] a, input logic [15:0] b);
    return 16'(add_float({16'd0, a}, {16'd0, b}, 8, 7));
  endfunction

  // Result beat of a copy (op 0 and 1) or a reduce (op 2 and 3)
  function automatic logic [511:0] ref_beat(input logic [1:0] op,
                                            input logic [1:0] fmt,
                                            input logic [511:0] a,
                                            input logic [511:0] b);
    logic [511:0] result;
    case (op)
      2'd0: result = a;
      2'd1: result = b;
      default: begin
        case (fmt)
          2'd1: begin
            for (int e = 0; e < 32; e++) begin
              result[16*e +: 16] = ref_add_fp16(a[16*e +: 16], b[16*e +: 16]);
            end
          end
          2'd2: begin
            for (int e = 0; e < 32; e++) begin
              result[16*e +: 16] = ref_add_bf16(a[16*e +: 16], b[16*e +: 16]);
            end
          end
          default: begin
            for (int e = 0; e < 16; e++) begin
              result[32*e +: 32] = ref_add_fp32(a[32*e +: 32], b[32*e +: 32]);
            end
          end
        endcase
      end
    endcase
    return result;
  endfunction

endpackage
