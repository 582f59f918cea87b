// ============================================================================
// spgemm_release_fifo.sv : slot releases of the COMPUTEs sent to one engine
// ============================================================================

module spgemm_release_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [5:0] push_release,
  input  logic       pop,
  output logic [5:0] head_release
);

  logic [3:0][5:0] entry;
  logic [1:0]      write_index;
  logic [1:0]      read_index;

  // Four entries match the engine's command queue, and the dispatcher sends
  // no COMPUTE without a free entry, so the FIFO cannot overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end

      if (pop) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_release;
    end
  end

  assign head_release = entry[read_index];

endmodule
