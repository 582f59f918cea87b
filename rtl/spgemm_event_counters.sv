// ============================================================================
// spgemm_event_counters.sv : error and packet counters in the core domain
// ============================================================================

module spgemm_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  error_event,
  input  logic        packet_taken,
  input  logic        packet_sent,
  output logic [31:0] errors,
  output logic [31:0] packets
);

  logic [3:0][7:0] error_count;
  logic [15:0]     taken_count;
  logic [15:0]     sent_count;

  // Error counts saturate at 255 and packet counts wrap. A clear wins over an
  // increment in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      error_count <= '0;
      taken_count <= '0;
      sent_count  <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (error_event[c] && error_count[c] != 8'hff) begin
          error_count[c] <= error_count[c] + 8'd1;
        end
      end

      if (packet_taken) begin
        taken_count <= taken_count + 16'd1;
      end

      if (packet_sent) begin
        sent_count <= sent_count + 16'd1;
      end
    end
  end

  assign errors  = error_count;
  assign packets = {sent_count, taken_count};

endmodule
