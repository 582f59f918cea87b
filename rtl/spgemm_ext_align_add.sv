// ============================================================================
// spgemm_ext_align_add.sv : aligned add of two extended values
// ============================================================================

module spgemm_ext_align_add (
  input  logic [44:0] x,
  input  logic [44:0] y,
  output logic [48:0] sum
);

  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_INFINITY = 2'd1;
  localparam logic [1:0] CLASS_NAN      = 2'd2;

  // ==========================================================================
  // Operand fields
  // ==========================================================================

  logic [1:0]  class_x;
  logic [1:0]  class_y;
  logic        sign_x;
  logic        sign_y;
  logic [9:0]  exponent_x;
  logic [9:0]  exponent_y;
  logic [31:0] magnitude_x;
  logic [31:0] magnitude_y;

  assign class_x     = x[44:43];
  assign class_y     = y[44:43];
  assign sign_x      = x[42];
  assign sign_y      = y[42];
  assign exponent_x  = x[41:32];
  assign exponent_y  = y[41:32];
  assign magnitude_x = x[31:0];
  assign magnitude_y = y[31:0];

  // class 3 is unused and treated as a NaN
  logic nan_x;
  logic nan_y;
  logic infinity_x;
  logic infinity_y;
  logic zero_x;
  logic zero_y;

  assign nan_x      = class_x[1];
  assign nan_y      = class_y[1];
  assign infinity_x = class_x == CLASS_INFINITY;
  assign infinity_y = class_y == CLASS_INFINITY;
  assign zero_x     = class_x == CLASS_FINITE && magnitude_x == 32'd0;
  assign zero_y     = class_y == CLASS_FINITE && magnitude_y == 32'd0;

  // ==========================================================================
  // Operand order
  // ==========================================================================

  // A zero carries exponent 0, so it becomes the larger operand only when
  // both exponents are 0. The reversed difference then still passes the
  // other operand through exactly.
  logic [10:0] exponent_x_minus_y;
  logic [9:0]  exponent_y_minus_x;
  logic        swap;
  logic        equal_exponents;

  assign exponent_x_minus_y = {1'b0, exponent_x} - {1'b0, exponent_y};
  assign exponent_y_minus_x = exponent_y - exponent_x;
  assign swap               = exponent_x_minus_y[10];
  assign equal_exponents    = exponent_x == exponent_y;

  logic        big_sign;
  logic [9:0]  big_exponent;
  logic [31:0] big_magnitude;

  assign big_sign      = swap ? sign_y : sign_x;
  assign big_exponent  = swap ? exponent_y : exponent_x;
  assign big_magnitude = swap ? magnitude_y : magnitude_x;

  // ==========================================================================
  // Alignment in the 35-bit window
  // ==========================================================================

  // Both operands are shifted by their own exponent difference before the
  // order is known, which keeps the compare off the shifter path. Only the
  // shift of the smaller operand is used.
  logic [34:0] x_shifted;
  logic [34:0] y_shifted;
  logic        x_beyond;
  logic        y_beyond;
  logic [34:0] big_window;
  logic [34:0] small_window;

  assign x_shifted    = {magnitude_x, 3'b000} >> exponent_y_minus_x[5:0];
  assign y_shifted    = {magnitude_y, 3'b000} >> exponent_x_minus_y[5:0];
  assign x_beyond     = exponent_y_minus_x >= 10'd35;
  assign y_beyond     = exponent_x_minus_y[9:0] >= 10'd35;
  assign big_window   = {big_magnitude, 3'b000};

  always_comb begin
    if (swap)
      small_window = x_beyond ? 35'd0 : x_shifted;
    else
      small_window = y_beyond ? 35'd0 : y_shifted;
  end

  // ==========================================================================
  // Add or subtract
  // ==========================================================================

  // The smaller operand can exceed the larger one, and the sum can be zero,
  // only at equal exponents. Both cases are decided from the unshifted
  // operands to keep them off the adder path.
  logic        same_sign;
  logic        reversed;
  logic        cancelled;
  logic [35:0] window_sum;
  logic [35:0] window_difference;
  logic [35:0] reversed_difference;
  logic [35:0] result_sum;
  logic        result_sign;

  assign same_sign           = sign_x == sign_y;
  assign reversed            = equal_exponents && magnitude_y > magnitude_x;
  assign cancelled           = (zero_x && zero_y) || (!same_sign && equal_exponents && magnitude_x == magnitude_y);
  assign window_sum          = {1'b0, big_window} + {1'b0, small_window};
  assign window_difference   = {1'b0, big_window} - {1'b0, small_window};
  assign reversed_difference = {1'b0, magnitude_y - magnitude_x, 3'b000};

  always_comb begin
    if (same_sign) begin
      result_sum  = window_sum;
      result_sign = big_sign;
    end else if (reversed) begin
      result_sum  = reversed_difference;
      result_sign = sign_y;
    end else begin
      result_sum  = window_difference;
      result_sign = big_sign;
    end
  end

  // ==========================================================================
  // Result class
  // ==========================================================================

  logic result_nan;
  logic result_infinity;
  logic infinity_sign;

  assign result_nan      = nan_x || nan_y || (infinity_x && infinity_y && sign_x != sign_y);
  assign result_infinity = infinity_x || infinity_y;
  assign infinity_sign   = infinity_x ? sign_x : sign_y;

  always_comb begin
    if (result_nan)
      sum = {CLASS_NAN, 1'b0, 10'd0, 36'd0};
    else if (result_infinity)
      sum = {CLASS_INFINITY, infinity_sign, 10'd0, 36'd0};
    else if (cancelled)
      sum = {CLASS_FINITE, 1'b0, 10'd0, 36'd0};
    else
      sum = {CLASS_FINITE, result_sign, big_exponent, result_sum};
  end

endmodule
