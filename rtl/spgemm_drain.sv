// ============================================================================
// spgemm_drain.sv : output packets against collector credits
// ============================================================================

module spgemm_drain #(
  parameter int LANES         = 4,
  parameter int READ_LATENCY  = 1
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   res_credit,
  output logic                   res_valid,
  output logic                   res_last,
  output logic [255:0]           res_data,

  input  logic                   tile_close,
  input  logic                   close_tile,
  input  logic [15:0]            close_tag,
  input  logic                   tile_written,
  input  logic                   written_tile,
  output logic                   tile_free,
  output logic                   free_tile,

  output logic                   drain_read,
  output logic [5:0]             drain_address,
  input  logic [LANES-1:0][63:0] drain_data,

  output logic                   tile_waiting,
  output logic                   draining,
  output logic                   drain_busy
);

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Every credit finds its tile ready and is spent in the cycle after it
  // arrives, so no count of credits is kept.
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      credit_q <= 1'b0;
    else
      credit_q <= res_credit;
  end

  // ==========================================================================
  // Closed tiles
  // ==========================================================================

  // Tiles close in the order they open, which alternates, so the drain takes
  // them by a toggling pointer.
  logic [1:0]       tile_ready;
  logic [1:0][15:0] tile_tag;
  logic             drain_tile;
  logic [5:0]       beat;
  logic             send;
  logic             final_read;

  assign send       = tile_ready[drain_tile] && credit_q;
  assign final_read = send && (beat == 6'd32);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_ready <= 2'b00;
      drain_tile <= 1'b0;
      beat       <= 6'd0;
    end else begin
      if (tile_written)
        tile_ready[written_tile] <= 1'b1;
      if (final_read) begin
        tile_ready[drain_tile] <= 1'b0;
        drain_tile             <= !drain_tile;
        beat                   <= 6'd0;
      end else if (send) begin
        beat <= beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_close)
      tile_tag[close_tile] <= close_tag;
  end

  assign tile_free     = final_read;
  assign free_tile     = drain_tile;
  // The second tile can close while the first drains, and then waits too.
  assign tile_waiting  = tile_ready[drain_tile] && ((beat == 6'd0) || tile_ready[!drain_tile]);

  // ==========================================================================
  // Accumulator reads
  // ==========================================================================

  // Beat 0 is the header. Value beat v = 2r + h reads address {tile, r, h},
  // where the four lanes hold columns 8h to 8h + 7 side by side.
  logic [4:0] value_beat;

  assign value_beat    = beat[4:0] - 5'd1;
  assign drain_read    = send && (beat != 6'd0);
  assign drain_address = {drain_tile, value_beat};

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [READ_LATENCY-1:0] pipe_valid;
  logic [READ_LATENCY-1:0] pipe_header;
  logic [READ_LATENCY-1:0] pipe_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[0] <= send;
      for (int i = 1; i < READ_LATENCY; i++)
        pipe_valid[i] <= pipe_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_header[0] <= (beat == 6'd0);
    pipe_last[0]   <= (beat == 6'd32);
    for (int i = 1; i < READ_LATENCY; i++) begin
      pipe_header[i] <= pipe_header[i - 1];
      pipe_last[i]   <= pipe_last[i - 1];
    end
  end

  logic output_load;
  logic output_header;
  logic output_clock;

  assign output_load   = pipe_valid[READ_LATENCY-1];
  assign output_header = pipe_header[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= output_load;
      res_last  <= output_load && pipe_last[READ_LATENCY-1];
    end
  end

  spgemm_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_header)
      res_data <= {240'd0, tile_tag[drain_tile]};
    else
      res_data <= drain_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign draining   = (tile_ready[drain_tile] && (beat != 6'd0)) || (|pipe_valid) || res_valid;
  assign drain_busy = (|tile_ready) || draining;

  // The collector sends 33 credits a packet, and only after tile_waiting.
  // The engine's reset is a registered copy with no reset of its own, so the
  // drain holds random state until the reset first reaches it. Before the
  // top's reset arrives, the engine's reset shows the power-up contents of
  // the pin register, the top's copy and the core synchronizer, one at each
  // of the first three edges, so a low among them is no reset. The check is
  // armed at the third low edge in a row, which falls inside the cluster's
  // reset when that is asserted in the first cycle. Synthesis reads the
  // check as frozen, because even logic that is removed later renumbers
  // the netlist.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && credit_q)
      assert (tile_ready[drain_tile]);
  end
`else
  logic [1:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = 2'd0;
    reset_seen  = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;

    if (!reset_n && reset_edges == 2'd2)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && credit_q)
      assert (!reset_seen || tile_ready[drain_tile]);
  end
`endif

endmodule
