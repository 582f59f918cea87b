// ============================================================================
// spgemm_spine.sv : spine registers between the dispatcher and one engine
// ============================================================================

module spgemm_spine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         decode_valid,
  input  logic [1:0]   decode_op,
  input  logic [5:0]   decode_addr,
  input  logic         decode_full,
  input  logic [255:0] decode_data,

  output logic         engine_rst_n,
  output logic         wr_valid,
  output logic [1:0]   wr_op,
  output logic [5:0]   wr_addr,
  output logic         wr_full,
  output logic [255:0] wr_data,

  input  logic [7:0]   engine_status,
  output logic [7:0]   status
);

  logic beat_clk;

  // engine reset copy
  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  // beat bundle (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= decode_valid;
    end
  end

  spgemm_clock_gate u_beat_clock_gate (
    .clk       (clk),
    .enable    (decode_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // Fields are loaded only for this engine's beats and carry no reset, since
  // wr_valid qualifies them.
  always_ff @(posedge beat_clk) begin
    wr_op   <= decode_op;
    wr_addr <= decode_addr;
    wr_full <= decode_full;
    wr_data <= decode_data;
  end

  // engine status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= engine_status;
    end
  end

endmodule
