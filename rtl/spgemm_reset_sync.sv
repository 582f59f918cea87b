// ============================================================================
// spgemm_reset_sync.sv : two-flop reset synchronizer with test bypass
// ============================================================================

module spgemm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_qn;
  logic second_qn;

  // The cell's QN inverts D. The first stage presets (QN high in reset) and
  // the second clears (QN low in reset), so the pair needs no inverter and
  // second_qn is the active-low synchronized reset.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (second_qn)
  );

  // test bypass
  assign reset_n_out = test_mode ? reset_n_in : second_qn;

endmodule
