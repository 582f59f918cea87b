// ============================================================================
// spgemm_clock_divider.sv : axi_clk from a phase-enabled clock gate
// ============================================================================

module spgemm_clock_divider (
  input  logic clk,
  input  logic axi_phase,
  input  logic test_mode,
  input  logic scan_en,
  output logic phase,
  output logic axi_clk
);

  // The phase flop has no reset, so axi_clk keeps running through a core
  // reset and its edges stay on the fabric's rising edges.
  always_ff @(posedge clk) begin
    phase <= axi_phase;
  end

  spgemm_clock_gate u_axi_clock_gate (
    .clk       (clk),
    .enable    (phase | test_mode),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

endmodule
