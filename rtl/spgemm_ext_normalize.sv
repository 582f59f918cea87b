// ============================================================================
// spgemm_ext_normalize.sv : raw sum to normalized extended value
// ============================================================================

module spgemm_ext_normalize (
  input  logic [48:0] sum,
  output logic [44:0] value
);

  localparam logic [1:0] CLASS_FINITE = 2'd0;

  // ==========================================================================
  // Raw sum fields
  // ==========================================================================

  logic [1:0]  sum_class;
  logic        sum_sign;
  logic [9:0]  sum_exponent;
  logic [35:0] window;

  assign sum_class    = sum[48:47];
  assign sum_sign     = sum[46];
  assign sum_exponent = sum[45:36];
  assign window       = sum[35:0];

  // ==========================================================================
  // Leading-one shift
  // ==========================================================================

  // Each step shifts left while the top bits it tests are all zero, so the
  // steps together shift by the leading-zero count of the window. The last
  // steps keep only the bits that can reach the 32-bit magnitude.
  logic [35:0] step32;
  logic [35:0] step16;
  logic [35:0] step8;
  logic [35:1] step4;
  logic [35:3] step2;
  logic [35:4] kept;
  logic [5:0]  leading_zeros;

  always_comb begin
    leading_zeros[5] = window[35:4] == 32'd0;
    step32           = leading_zeros[5] ? {window[3:0], 32'd0} : window;

    leading_zeros[4] = step32[35:20] == 16'd0;
    step16           = leading_zeros[4] ? {step32[19:0], 16'd0} : step32;

    leading_zeros[3] = step16[35:28] == 8'd0;
    step8            = leading_zeros[3] ? {step16[27:0], 8'd0} : step16;

    leading_zeros[2] = step8[35:32] == 4'd0;
    step4            = leading_zeros[2] ? {step8[31:0], 3'd0} : step8[35:1];

    leading_zeros[1] = step4[35:34] == 2'd0;
    step2            = leading_zeros[1] ? step4[33:1] : step4[35:3];

    leading_zeros[0] = !step2[35];
    kept             = leading_zeros[0] ? step2[34:3] : step2[35:4];
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The leading one sits at p = 35 - leading_zeros, so E = Eb + p - 34 is
  // Eb + 1 - leading_zeros. The four lowest window bits are dropped.
  logic [9:0] exponent;

  assign exponent = sum_exponent + 10'd1 - {4'd0, leading_zeros};

  always_comb begin
    if (sum_class != CLASS_FINITE)
      value = {sum_class, sum_sign, 10'd0, 32'd0};
    else if (window == 36'd0)
      value = {CLASS_FINITE, 1'b0, 10'd0, 32'd0};
    else
      value = {CLASS_FINITE, sum_sign, exponent, kept};
  end

endmodule
