// ============================================================================
// spgemm_ext_to_fp32.sv : round extended value to FP32
// ============================================================================

module spgemm_ext_to_fp32 (
  input  logic [44:0] value,
  output logic [31:0] fp32
);

  localparam logic [1:0]  CLASS_INFINITY = 2'd1;
  localparam logic [31:0] QUIET_NAN      = 32'h7FC0_0000;
  localparam logic [30:0] INFINITY       = 31'h7F80_0000;

  // ==========================================================================
  // Fields
  // ==========================================================================

  logic [1:0]  value_class;
  logic        sign;
  logic [9:0]  exponent;
  logic [31:0] magnitude;

  assign value_class = value[44:43];
  assign sign        = value[42];
  assign exponent    = value[41:32];
  assign magnitude   = value[31:0];

  // ==========================================================================
  // Exponent range
  // ==========================================================================

  // The FP32 exponent is e = E - 173. Normal results need e >= 1
  // (E >= 174), and e >= 255 (E >= 428) overflows before rounding.
  logic       normal;
  logic       overflow;
  logic [7:0] normal_exponent;
  logic [9:0] denormal_distance;
  logic [4:0] denormal_shift;

  assign normal            = exponent >= 10'd174;
  assign overflow          = exponent >= 10'd428;
  assign normal_exponent   = exponent[7:0] - 8'd173;
  assign denormal_distance = 10'd173 - exponent;

  // ==========================================================================
  // Denormalization
  // ==========================================================================

  // A result with e <= 0 is M shifted right by 1 - e, done here as M[31:1]
  // shifted by denormal_shift = -e. Beyond a shift of 31 only sticky bits
  // are left, so the shift is clamped there.
  logic [30:0] aligned;
  logic [31:0] lost_mask;
  logic        lost;

  assign denormal_shift = denormal_distance >= 10'd31 ? 5'd31 : denormal_distance[4:0];
  assign aligned        = normal ? magnitude[30:0] : magnitude[31:1] >> denormal_shift;
  assign lost_mask      = normal ? 32'd0 : ~(32'hFFFF_FFFE << denormal_shift);
  assign lost           = |(magnitude & lost_mask);

  // ==========================================================================
  // Round to nearest even
  // ==========================================================================

  // The fraction carry runs into the exponent field, which gives the smallest
  // normal number from a subnormal and an infinity from exponent 254.
  logic [30:0] truncated;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [30:0] rounded;

  assign truncated = {normal ? normal_exponent : 8'd0, aligned[30:8]};
  assign round_bit = aligned[7];
  assign sticky    = lost || aligned[6:0] != 7'd0;
  assign round_up  = round_bit && (sticky || truncated[0]);
  assign rounded   = truncated + {30'd0, round_up};

  // ==========================================================================
  // Encoding
  // ==========================================================================

  always_comb begin
    if (value_class[1])
      fp32 = QUIET_NAN;
    else if (value_class == CLASS_INFINITY)
      fp32 = {sign, INFINITY};
    else if (magnitude == 32'd0)
      fp32 = 32'd0;
    else if (overflow)
      fp32 = {sign, INFINITY};
    else if (rounded == 31'd0)
      fp32 = 32'd0;
    else
      fp32 = {sign, rounded};
  end

endmodule
