// ============================================================================
// spgemm_b_buffer.sv : per-lane B column buffers and their fetch
// ============================================================================

module spgemm_b_buffer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [3:0]             next_slot,
  input  logic                   step_advance,
  output logic                   column_ready,

  input  logic [3:0]             command_valid,
  input  logic [3:0][1:0]        command_b_slot,

  input  logic                   sram_write,
  output logic                   read_request,
  output logic [5:0]             read_address,
  input  logic [255:0]           read_values,
  input  logic [20:0]            read_mask_word,

  input  logic                   stage1_select,
  input  logic                   stage2_select,
  input  logic                   values_advance,
  output logic [LANES-1:0][15:0]  stage1_mask,
  output logic [LANES-1:0][15:0]  stage2_mask,
  output logic [LANES-1:0][255:0] stage3_values
);

  // ==========================================================================
  // Fetch pointer
  // ==========================================================================

  // Column slots count as {command[1:0], column_slot[1:0]}. A column read
  // fills the mask buffer column_slot[0] and the next values, which move to
  // the current values as the slot's first step leaves stage 2. The columns
  // of slot J are read from the first cycle of slot J-1, when slot J-2 has no
  // step left in stage 1. The read lands a cycle later, after the last mask
  // use of slot J-2 in stage 2 and at the edge that moves the values of slot
  // J-1 out of the next values.
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [3:0]           fetch_slot;
  logic [LANE_BITS-1:0] fetch_lane;
  logic [3:0]           started_slot;
  logic [3:0]           captured_slot;
  logic                 read_pending;
  logic [LANE_BITS-1:0] pending_lane;
  logic                 pending_select;

  logic [1:0] fetch_column_slot;
  logic [3:0] fetch_column;

  // Lane L owns columns 2L, 2L+1, 2L+8 and 2L+9 in column slots 0 to 3.
  assign fetch_column_slot = fetch_slot[1:0];
  assign fetch_column      = 4'(2 * fetch_lane) + {fetch_column_slot[1], 2'b00, fetch_column_slot[0]};

  assign read_request = (fetch_slot - started_slot == 4'd1) && command_valid[fetch_slot[3:2]];
  assign read_address = {command_b_slot[fetch_slot[3:2]], fetch_column};

  logic read_granted;
  logic last_lane;

  assign read_granted = read_request && !sram_write;
  assign last_lane    = (fetch_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_slot   <= 4'd0;
      fetch_lane   <= '0;
      read_pending <= 1'b0;
    end else begin
      if (read_granted) begin
        fetch_lane <= last_lane ? '0 : fetch_lane + 1'b1;
        if (last_lane)
          fetch_slot <= fetch_slot + 4'd1;
      end
      read_pending <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    pending_lane   <= fetch_lane;
    pending_select <= fetch_slot[0];
  end

  // ==========================================================================
  // Slot pointers
  // ==========================================================================

  // started_slot is the slot of the step started last, one below slot 0 after
  // reset, so that slot 0 is read first.
  logic capture_last;

  assign capture_last = read_pending && (pending_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started_slot  <= 4'hf;
      captured_slot <= 4'd0;
    end else begin
      if (step_advance)
        started_slot <= next_slot;
      if (capture_last)
        captured_slot <= captured_slot + 4'd1;
    end
  end

  // Columns loaded at the coming edge are usable by stage 1 in the next cycle.
  assign column_ready = (captured_slot != next_slot) || capture_last;

  // ==========================================================================
  // Buffers
  // ==========================================================================

  logic unused_count;

  assign unused_count = ^read_mask_word[20:16];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             lane_capture;
    logic [1:0][15:0] buffer_mask;

    assign lane_capture = read_pending && (pending_lane == lane);

    for (genvar b = 0; b < 2; b++) begin : g_mask
      logic        mask_clock;
      logic [15:0] mask;

      spgemm_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (lane_capture && (pending_select == b)),
        .scan_en   (scan_en),
        .gated_clk (mask_clock)
      );

      always_ff @(posedge mask_clock) begin
        mask <= read_mask_word[15:0];
      end

      assign buffer_mask[b] = mask;
    end

    logic         next_clock;
    logic         current_clock;
    logic [255:0] next_values;
    logic [255:0] current_values;

    spgemm_clock_gate u_next_clock_gate (
      .clk       (clk),
      .enable    (lane_capture),
      .scan_en   (scan_en),
      .gated_clk (next_clock)
    );

    spgemm_clock_gate u_current_clock_gate (
      .clk       (clk),
      .enable    (values_advance),
      .scan_en   (scan_en),
      .gated_clk (current_clock)
    );

    always_ff @(posedge next_clock) begin
      next_values <= read_values;
    end

    always_ff @(posedge current_clock) begin
      current_values <= next_values;
    end

    assign stage1_mask[lane]   = buffer_mask[stage1_select];
    assign stage2_mask[lane]   = buffer_mask[stage2_select];
    assign stage3_values[lane] = current_values;
  end

endmodule
