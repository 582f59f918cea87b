// ============================================================================
// spgemm_a_ring.sv : three-entry A row ring and its fetch
// ============================================================================

module spgemm_a_ring (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic [7:0]      next_step,
  input  logic            step_advance,
  output logic            row_ready,
  output logic [1:0]      start_entry,

  input  logic [3:0]      command_valid,
  input  logic [3:0][1:0] command_a_slot,

  input  logic            sram_write,
  output logic            read_request,
  output logic [5:0]      read_address,
  input  logic [255:0]    read_values,
  input  logic [20:0]     read_mask_word,

  input  logic [1:0]      stage1_entry,
  input  logic [1:0]      stage2_entry,
  input  logic [1:0]      stage3_entry,
  output logic [15:0]     stage1_mask,
  output logic [15:0]     stage2_mask,
  output logic [255:0]    stage3_values
);

  // ==========================================================================
  // Fetch pointer
  // ==========================================================================

  // Steps count as {command[1:0], column_slot[1:0], row[3:0]}. The fetch of
  // step F may start once F <= next_step + 1, that is once the step two
  // before F has begun. The entry it refills was last gathered in stage 3 of
  // that earlier step, at most one cycle into the following step, and the
  // entry is loaded one cycle after the read, so no gather sees new data.
  logic [7:0] fetch_step;
  logic [7:0] fetch_lead;
  logic [7:0] captured_step;
  logic       read_pending;
  logic [1:0] fill_entry;

  assign fetch_lead   = fetch_step - next_step;
  assign read_request = (fetch_lead <= 8'd1) && command_valid[fetch_step[7:6]];
  assign read_address = {command_a_slot[fetch_step[7:6]], fetch_step[3:0]};

  logic read_granted;

  assign read_granted = read_request && !sram_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_step   <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (read_granted)
        fetch_step <= fetch_step + 8'd1;
      read_pending <= read_granted;
    end
  end

  // ==========================================================================
  // Entry pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_entry    <= 2'd0;
      captured_step <= 8'd0;
      start_entry   <= 2'd0;
    end else begin
      if (read_pending) begin
        fill_entry    <= (fill_entry == 2'd2) ? 2'd0 : fill_entry + 2'd1;
        captured_step <= captured_step + 8'd1;
      end
      if (step_advance)
        start_entry <= (start_entry == 2'd2) ? 2'd0 : start_entry + 2'd1;
    end
  end

  // A row loaded at the coming edge is usable by stage 1 in the next cycle.
  assign row_ready = (captured_step != next_step) || read_pending;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [2:0][255:0] entry_values;
  logic [2:0][15:0]  entry_mask;

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic         entry_clock;
    logic [255:0] values;
    logic [15:0]  mask;

    spgemm_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (read_pending && (fill_entry == e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      values <= read_values;
      mask   <= read_mask_word[15:0];
    end

    assign entry_values[e] = values;
    assign entry_mask[e]   = mask;
  end

  // The count field of the mask word is kept in the SRAM for the row format
  // and is not needed by the lanes.
  logic unused_count;

  assign unused_count = ^read_mask_word[20:16];

  // ==========================================================================
  // Stage selects
  // ==========================================================================

  assign stage1_mask   = entry_mask[stage1_entry];
  assign stage2_mask   = entry_mask[stage2_entry];
  assign stage3_values = entry_values[stage3_entry];

endmodule
