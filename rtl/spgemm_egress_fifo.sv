// ============================================================================
// spgemm_egress_fifo.sv : collector FIFO and registered egress port
// ============================================================================

module spgemm_egress_fifo #(
  parameter int DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_last,
  output logic         pop,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         packet_sent
);

  logic [DEPTH-1:0]         entry_clk;
  logic [DEPTH-1:0][256:0]  entry;
  logic [2:0]               write_index;
  logic [2:0]               read_index;
  logic [3:0]               occupancy;
  logic                     out_valid_q;
  logic                     output_clk;

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    spgemm_clock_gate u_entry_clock_gate (
      .clk       (clk),
      .enable    (push && write_index == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [256:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_last, push_data};
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The collector's credit count keeps pushes within the free entries, so
  // the FIFO itself has no full check.
  assign pop = occupancy != 4'd0 && (!out_valid_q || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      occupancy   <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == 3'(DEPTH - 1) ? 3'd0 : write_index + 3'd1;
      end

      if (pop) begin
        read_index <= read_index == 3'(DEPTH - 1) ? 3'd0 : read_index + 3'd1;
      end

      occupancy <= occupancy + 4'(push) - 4'(pop);
    end
  end

  // ==========================================================================
  // Egress port register
  // ==========================================================================

  spgemm_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_last, out_data} <= entry[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (pop) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end

      packet_sent <= out_valid_q && out_ready && out_last;
    end
  end

  assign out_valid = out_valid_q && rst_n;

endmodule
