// ============================================================================
// spgemm_fp32_to_ext.sv : stored FP32 value to extended format
// ============================================================================

module spgemm_fp32_to_ext (
  input  logic [31:0] fp32,
  output logic [44:0] value
);

  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_INFINITY = 2'd1;
  localparam logic [1:0] CLASS_NAN      = 2'd2;

  // ==========================================================================
  // Fields
  // ==========================================================================

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  assign sign     = fp32[31];
  assign exponent = fp32[30:23];
  assign fraction = fp32[22:0];

  // ==========================================================================
  // Subnormal normalization
  // ==========================================================================

  // The fraction is placed at bits 31:9 and shifted left by its leading-zero
  // count. A leading one at fraction bit q gives a shift of 22 - q, so
  // E = 151 + q = 173 - shift.
  logic [31:0] step16;
  logic [31:0] step8;
  logic [31:0] step4;
  logic [31:0] step2;
  logic [31:0] step1;
  logic [4:0]  shift;

  always_comb begin
    shift[4] = fraction[22:7] == 16'd0;
    step16   = shift[4] ? {fraction[6:0], 25'd0} : {fraction, 9'd0};

    shift[3] = step16[31:24] == 8'd0;
    step8    = shift[3] ? {step16[23:0], 8'd0} : step16;

    shift[2] = step8[31:28] == 4'd0;
    step4    = shift[2] ? {step8[27:0], 4'd0} : step8;

    shift[1] = step4[31:30] == 2'd0;
    step2    = shift[1] ? {step4[29:0], 2'd0} : step4;

    shift[0] = !step2[31];
    step1    = shift[0] ? {step2[30:0], 1'b0} : step2;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_comb begin
    if (exponent == 8'hFF && fraction != 23'd0)
      value = {CLASS_NAN, 1'b0, 10'd0, 32'd0};
    else if (exponent == 8'hFF)
      value = {CLASS_INFINITY, sign, 10'd0, 32'd0};
    else if (exponent != 8'd0)
      value = {CLASS_FINITE, sign, {2'b00, exponent} + 10'd173, 1'b1, fraction, 8'd0};
    else if (fraction != 23'd0)
      value = {CLASS_FINITE, sign, 10'd173 - {5'd0, shift}, step1};
    else
      value = {CLASS_FINITE, 1'b0, 10'd0, 32'd0};
  end

endmodule
