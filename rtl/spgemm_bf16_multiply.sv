// ============================================================================
// spgemm_bf16_multiply.sv : exact BF16 product in the extended format
// ============================================================================

module spgemm_bf16_multiply (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [44:0] product
);

  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_INFINITY = 2'd1;
  localparam logic [1:0] CLASS_NAN      = 2'd2;

  // ==========================================================================
  // Operand decode
  // ==========================================================================

  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [6:0] fraction_a;
  logic [6:0] fraction_b;

  assign sign_a     = a[15];
  assign sign_b     = b[15];
  assign exponent_a = a[14:7];
  assign exponent_b = b[14:7];
  assign fraction_a = a[6:0];
  assign fraction_b = b[6:0];

  // subnormal inputs read as zero
  logic zero_a;
  logic zero_b;
  logic infinity_a;
  logic infinity_b;
  logic nan_a;
  logic nan_b;

  assign zero_a     = exponent_a == 8'd0;
  assign zero_b     = exponent_b == 8'd0;
  assign infinity_a = exponent_a == 8'hFF && fraction_a == 7'd0;
  assign infinity_b = exponent_b == 8'hFF && fraction_b == 7'd0;
  assign nan_a      = exponent_a == 8'hFF && fraction_a != 7'd0;
  assign nan_b      = exponent_b == 8'hFF && fraction_b != 7'd0;

  // ==========================================================================
  // Significand product and exponent
  // ==========================================================================

  logic [15:0] significand_product;
  logic [9:0]  exponent_sum;
  logic [9:0]  exponent;
  logic [31:0] magnitude;

  assign significand_product = {1'b1, fraction_a} * {1'b1, fraction_b};
  assign exponent_sum        = {2'b00, exponent_a} + {2'b00, exponent_b};

  // The offsets 47 and 46 keep M x 2^(E - 331) equal to P x 2^(ea + eb - 268)
  // once the leading one of P is moved to M[31].
  always_comb begin
    if (significand_product[15]) begin
      magnitude = {significand_product, 16'd0};
      exponent  = exponent_sum + 10'd47;
    end else begin
      magnitude = {significand_product[14:0], 17'd0};
      exponent  = exponent_sum + 10'd46;
    end
  end

  // ==========================================================================
  // Special values
  // ==========================================================================

  logic product_nan;
  logic product_infinity;
  logic product_zero;

  assign product_nan      = nan_a || nan_b || (infinity_a && zero_b) || (zero_a && infinity_b);
  assign product_infinity = infinity_a || infinity_b;
  assign product_zero     = zero_a || zero_b;

  always_comb begin
    if (product_nan)
      product = {CLASS_NAN, 1'b0, 10'd0, 32'd0};
    else if (product_infinity)
      product = {CLASS_INFINITY, sign_a ^ sign_b, 10'd0, 32'd0};
    else if (product_zero)
      product = {CLASS_FINITE, 1'b0, 10'd0, 32'd0};
    else
      product = {CLASS_FINITE, sign_a ^ sign_b, exponent, magnitude};
  end

endmodule
