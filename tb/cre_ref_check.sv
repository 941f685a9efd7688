// Corner sums of the reference, checked at time 0
module cre_ref_check;
  import cre_ref_pkg::*;

  int failures = 0;

  task automatic expect_sum(input string name, input logic [511:0] actual, input logic [511:0] expected);
    if (actual !== expected) begin
      failures++;
      $error("reference %s gave %0h, expected %0h", name, actual, expected);
    end
  endtask

  task automatic check_corners();
    logic [511:0] ones_fp16;
    logic [511:0] halves_fp16;

    // FP32
    expect_sum("fp32 1 + 1", 512'(ref_add_fp32(32'h3F800000, 32'h3F800000)), 512'h40000000);
    expect_sum("fp32 tie to even, down", 512'(ref_add_fp32(32'h3F800000, 32'h33800000)), 512'h3F800000);
    expect_sum("fp32 tie to even, up", 512'(ref_add_fp32(32'h3F800001, 32'h33800000)), 512'h3F800002);
    expect_sum("fp32 cancellation", 512'(ref_add_fp32(32'h3F800000, 32'hBF7FFFFF)), 512'h33800000);
    expect_sum("fp32 subnormals to normal", 512'(ref_add_fp32(32'h00400000, 32'h00400000)), 512'h00800000);
    expect_sum("fp32 overflow on a tie", 512'(ref_add_fp32(32'hFF7FFFFF, 32'hF3000000)), 512'hFF800000);
    expect_sum("fp32 inf - inf", 512'(ref_add_fp32(32'h7F800000, 32'hFF800000)), 512'h7FC00000);
    expect_sum("fp32 signalling NaN", 512'(ref_add_fp32(32'h7F800001, 32'h3F800000)), 512'h7FC00000);
    expect_sum("fp32 -0 + -0", 512'(ref_add_fp32(32'h80000000, 32'h80000000)), 512'h80000000);
    expect_sum("fp32 inf - max", 512'(ref_add_fp32(32'h7F800000, 32'hFF7FFFFF)), 512'h7F800000);

    // FP16
    expect_sum("fp16 overflow", 512'(ref_add_fp16(16'h7BFF, 16'h7BFF)), 512'h7C00);
    expect_sum("fp16 opposite subnormals", 512'(ref_add_fp16(16'h0001, 16'h8001)), 512'h0000);
    expect_sum("fp16 -min + 0", 512'(ref_add_fp16(16'h8001, 16'h0000)), 512'h8001);
    expect_sum("fp16 1 - (1 - ulp/2)", 512'(ref_add_fp16(16'h3C00, 16'hBBFF)), 512'h1000);
    expect_sum("fp16 -inf + max", 512'(ref_add_fp16(16'hFC00, 16'h7BFF)), 512'hFC00);

    // BF16
    expect_sum("bf16 tie to even, up", 512'(ref_add_bf16(16'h3F81, 16'h3B80)), 512'h3F82);
    expect_sum("bf16 negative NaN", 512'(ref_add_bf16(16'hFF81, 16'h3F80)), 512'h7FC0);
    expect_sum("bf16 -0 + 0", 512'(ref_add_bf16(16'h8000, 16'h0000)), 512'h0000);
    expect_sum("bf16 1 - (1 - ulp/2)", 512'(ref_add_bf16(16'h3F80, 16'hBF7F)), 512'h3B80);
    expect_sum("bf16 -inf + inf", 512'(ref_add_bf16(16'hFF80, 16'h7F80)), 512'h7FC0);

    // Beats
    ones_fp16 = {32{16'h3C00}};
    halves_fp16 = {32{16'h3800}};
    expect_sum("beat copy A", ref_beat(2'd0, 2'd1, ones_fp16, halves_fp16), ones_fp16);
    expect_sum("beat copy B", ref_beat(2'd1, 2'd1, ones_fp16, halves_fp16), halves_fp16);
    expect_sum("beat fp16 sum", ref_beat(2'd2, 2'd1, ones_fp16, ones_fp16), {32{16'h4000}});
    expect_sum("beat fp16 sum, op 3", ref_beat(2'd3, 2'd1, ones_fp16, halves_fp16), {32{16'h3E00}});
    expect_sum("beat reserved fmt as fp32", ref_beat(2'd2, 2'd3, ones_fp16, ones_fp16), {16{32'h3C803C00}});
  endtask

  initial begin
    check_corners();
  end

endmodule
