// ============================================================================
// spgemm_row_sequencer.sv : row steps, retire and output tile state
// ============================================================================

module spgemm_row_sequencer #(
  parameter int LANES             = 4,
  parameter int MERGE_QUEUE_DEPTH = 11
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic [LANES-1:0]      lane_done,
  output logic                  step_start,

  output logic [7:0]            next_step,
  output logic                  step_advance,
  input  logic                  row_ready,
  input  logic [1:0]            start_entry,
  input  logic                  column_ready,

  input  logic [3:0]            command_valid,
  input  logic [3:0]            command_first,
  input  logic [3:0]            command_last,
  input  logic [3:0][15:0]      command_tag,
  output logic                  retire,
  output logic [1:0]            retire_index,

  output logic [1:0]            stage1_entry,
  output logic [1:0]            stage2_entry,
  output logic [1:0]            stage3_entry,
  output logic                  stage1_select,
  output logic                  stage2_select,
  output logic                  values_advance,
  output logic [6:0]            stage3_element,
  output logic                  stage3_ktile_first,

  input  logic [LANES-1:0][3:0] queue_free,
  input  logic [LANES-1:0]      element_valid,
  input  logic [LANES-1:0]      element_queued,
  output logic                  elements_in_flight,

  output logic                  tile_stall,
  output logic                  tile_closing,
  output logic                  tile_close,
  output logic                  close_tile,
  output logic [15:0]           close_tag,
  output logic                  tile_written,
  output logic                  written_tile,
  input  logic                  tile_free,
  input  logic                  free_tile
);

  // ==========================================================================
  // Merge queue space
  // ==========================================================================

  // Every row step sends one element a lane into the merge queue. A step
  // starts only while each queue has room for it and for every element still
  // between stage 1 and the queue.
  localparam int FLIGHT_BITS = 5;

  logic [LANES-1:0][FLIGHT_BITS-1:0] in_flight;
  logic [LANES-1:0]                  queue_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flight
    always_ff @(posedge clk) begin
      if (!reset_n)
        in_flight[lane] <= '0;
      else
        in_flight[lane] <= in_flight[lane] + FLIGHT_BITS'(step_advance) - FLIGHT_BITS'(element_valid[lane]);
    end

    assign queue_room[lane] = {1'b0, queue_free[lane]} > in_flight[lane];
  end

  assign elements_in_flight = |in_flight;

  // ==========================================================================
  // Step start
  // ==========================================================================

  // Critical loop: lane_done comes from the find-next-set-bit of this cycle,
  // and the next row step starts in the following cycle.
  logic [1:0] next_command;
  logic       next_opens_tile;
  logic       next_tile;
  logic [1:0] tile_busy;
  logic       tile_available;
  logic       all_done;
  logic       start_ready;

  assign next_command    = next_step[7:6];
  assign next_opens_tile = (next_step[5:0] == 6'd0) && command_first[next_command];
  assign tile_available  = !next_opens_tile || !tile_busy[next_tile];
  assign all_done        = &lane_done;
  assign start_ready     = row_ready && column_ready && tile_available && (&queue_room);
  assign step_advance    = all_done && start_ready;

  logic       step_busy;
  logic [1:0] current_command;
  logic [1:0] current_column_slot;
  logic [3:0] current_row;
  logic       current_tile;
  logic       current_ktile_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_step  <= 8'd0;
      step_start <= 1'b0;
      step_busy  <= 1'b0;
    end else begin
      if (step_advance)
        next_step <= next_step + 8'd1;
      step_start <= step_advance;
      step_busy  <= step_advance || (step_busy && !all_done);
    end
  end

  always_ff @(posedge clk) begin
    if (step_advance) begin
      current_command     <= next_command;
      current_column_slot <= next_step[5:4];
      current_row         <= next_step[3:0];
      current_tile        <= next_opens_tile ? next_tile : !next_tile;
      current_ktile_first <= command_first[next_command];
      stage1_entry        <= start_entry;
    end
  end

  // ==========================================================================
  // Stage pipeline
  // ==========================================================================

  // Every token in stages 2 and 3 of one cycle belongs to the same row step,
  // because the lanes start each row step together.
  logic       stage2_first;
  logic [1:0] stage2_column_slot;
  logic [3:0] stage2_row;
  logic       stage2_tile;
  logic       stage2_ktile_first;
  logic [1:0] stage3_column_slot;
  logic [3:0] stage3_row;
  logic       stage3_tile;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage2_first <= 1'b0;
    else
      stage2_first <= step_start;
  end

  always_ff @(posedge clk) begin
    stage2_entry       <= stage1_entry;
    stage2_column_slot <= current_column_slot;
    stage2_row         <= current_row;
    stage2_tile        <= current_tile;
    stage2_ktile_first <= current_ktile_first;
    stage3_entry       <= stage2_entry;
    stage3_column_slot <= stage2_column_slot;
    stage3_row         <= stage2_row;
    stage3_tile        <= stage2_tile;
    stage3_ktile_first <= stage2_ktile_first;
  end

  // The B values of a column slot move into place as its first step leaves
  // stage 2, after the last gather of the slot before.
  assign stage1_select  = current_column_slot[0];
  assign stage2_select  = stage2_column_slot[0];
  assign values_advance = stage2_first && (stage2_row == 4'd0);
  assign stage3_element = {stage3_tile, stage3_row, stage3_column_slot};

  // ==========================================================================
  // Retire
  // ==========================================================================

  logic final_step;

  assign final_step   = (current_column_slot == 2'd3) && (current_row == 4'd15);
  assign retire       = step_busy && all_done && final_step;
  assign retire_index = current_command;

  // ==========================================================================
  // Output tiles
  // ==========================================================================

  // A COMPUTE with First opens next_tile. A tile stays busy until the drain
  // has read its last beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_tile <= 1'b0;
      tile_busy <= 2'b00;
    end else begin
      if (step_advance && next_opens_tile) begin
        next_tile            <= !next_tile;
        tile_busy[next_tile] <= 1'b1;
      end
      if (tile_free)
        tile_busy[free_tile] <= 1'b0;
    end
  end

  assign tile_stall = command_valid[next_command] && next_opens_tile && tile_busy[next_tile] && all_done;

  // ==========================================================================
  // Tile close
  // ==========================================================================

  // When the last step of a COMPUTE with Last ends, the elements still in
  // flight in each lane all belong to the closing tile. Each lane counts them
  // into its merge, then waits until its queue has issued the last of them.
  // The merge queue issues in order, so its issue count is the push count
  // less the entries still held. A merge writes five cycles after its issue,
  // and the first drain read comes at least six cycles after it: the issue
  // is seen a cycle late, then tile_written, the drain's tile flag, the
  // status register and the header credit take a cycle each.
  logic close;

  assign close = retire && command_last[current_command];

  logic [LANES-1:0][FLIGHT_BITS-1:0] close_count;
  logic [LANES-1:0][5:0]             push_count;
  logic [LANES-1:0][5:0]             issue_count;
  logic [LANES-1:0][5:0]             last_push;
  logic [LANES-1:0][5:0]             issue_lead;
  logic [LANES-1:0]                  delivered;
  logic [LANES-1:0]                  lane_written;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_close
    always_ff @(posedge clk) begin
      if (!reset_n)
        push_count[lane] <= 6'd0;
      else
        push_count[lane] <= push_count[lane] + 6'(element_queued[lane]);
    end

    assign issue_count[lane] = push_count[lane] + {2'd0, queue_free[lane]} - 6'(MERGE_QUEUE_DEPTH);
    assign issue_lead[lane]  = issue_count[lane] - last_push[lane];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        close_count[lane]  <= '0;
        delivered[lane]    <= 1'b0;
        lane_written[lane] <= 1'b0;
      end else if (close) begin
        close_count[lane]  <= in_flight[lane] - FLIGHT_BITS'(element_valid[lane]);
        delivered[lane]    <= 1'b0;
        lane_written[lane] <= 1'b0;
      end else if (tile_closing) begin
        if (!delivered[lane]) begin
          close_count[lane] <= close_count[lane] - FLIGHT_BITS'(element_valid[lane]);
          if (close_count[lane] == FLIGHT_BITS'(element_valid[lane])) begin
            delivered[lane] <= 1'b1;
            last_push[lane] <= push_count[lane] + 6'(element_queued[lane]);
          end
        end else if (!issue_lead[lane][5]) begin
          lane_written[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      tile_closing <= 1'b0;
    else if (close)
      tile_closing <= 1'b1;
    else if (tile_written)
      tile_closing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (close)
      written_tile <= current_tile;
  end

  assign tile_close = close;
  assign close_tile = current_tile;
  assign close_tag  = command_tag[current_command];

  assign tile_written = tile_closing && (&lane_written);

  // The next close is at least 64 steps away. The tile that would hold the
  // merge queues with its drain must be free before the next tile opens, so
  // a closing tile needs no more than its flight and one queue of issues.
  // The engine's reset is a registered copy with no reset of its own, so the
  // sequencer holds random state until the reset first reaches it. Before the
  // top's reset arrives, the engine's reset shows the power-up contents of
  // the pin register, the top's copy and the core synchronizer, one at each
  // of the first three edges, so a low among them is no reset. The check is
  // armed at the third low edge in a row, which falls inside the cluster's
  // reset when that is asserted in the first cycle. Synthesis reads the
  // check as frozen, because even logic that is removed later renumbers
  // the netlist.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && close)
      assert (!tile_closing);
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
    if (reset_n && close)
      assert (!reset_seen || !tile_closing);
  end
`endif

endmodule
