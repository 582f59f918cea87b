// ============================================================================
// spgemm_engine.sv : hardened SpGEMM engine partition
// ============================================================================

module spgemm_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [1:0]   wr_op,
  input  logic [5:0]   wr_addr,
  input  logic         wr_full,
  input  logic [255:0] wr_data,

  input  logic         res_credit,
  output logic         res_valid,
  output logic         res_last,
  output logic [255:0] res_data,

  output logic [7:0]   status,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // One merge entry per cycle of the element path from the start decision to
  // the merge request (nine cycles), one for the entry that waits a cycle
  // before it issues, and one for the step being started, so that row steps
  // of one cycle run back to back.
  localparam int MERGE_QUEUE_DEPTH  = 11;
  localparam int DRAIN_READ_LATENCY = 2;

  // ==========================================================================
  // Reset and test pins
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after placement, and test_mode has no use inside.
  assign scan_out = 4'd0;

  logic unused_test;

  assign unused_test = test_mode ^ (^scan_in);

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         a_write;
  logic         b_write;
  logic [5:0]   write_address;
  logic [255:0] write_values;
  logic [20:0]  write_mask_word;
  logic         command_enqueue;
  logic [1:0]   enqueue_a_slot;
  logic [1:0]   enqueue_b_slot;
  logic         enqueue_first;
  logic         enqueue_last;
  logic [15:0]  enqueue_tag;

  spgemm_engine_ingress u_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .wr_valid        (wr_valid),
    .wr_op           (wr_op),
    .wr_addr         (wr_addr),
    .wr_full         (wr_full),
    .wr_data         (wr_data),
    .a_write         (a_write),
    .b_write         (b_write),
    .write_address   (write_address),
    .write_values    (write_values),
    .write_mask_word (write_mask_word),
    .command_valid   (command_enqueue),
    .command_a_slot  (enqueue_a_slot),
    .command_b_slot  (enqueue_b_slot),
    .command_first   (enqueue_first),
    .command_last    (enqueue_last),
    .command_tag     (enqueue_tag)
  );

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic             retire;
  logic [1:0]       retire_index;
  logic [3:0]       command_valid;
  logic [3:0][1:0]  command_a_slot;
  logic [3:0][1:0]  command_b_slot;
  logic [3:0]       command_first;
  logic [3:0]       command_last;
  logic [3:0][15:0] command_tag;

  spgemm_command_queue u_command_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .enqueue        (command_enqueue),
    .enqueue_a_slot (enqueue_a_slot),
    .enqueue_b_slot (enqueue_b_slot),
    .enqueue_first  (enqueue_first),
    .enqueue_last   (enqueue_last),
    .enqueue_tag    (enqueue_tag),
    .retire         (retire),
    .retire_index   (retire_index),
    .entry_valid    (command_valid),
    .entry_a_slot   (command_a_slot),
    .entry_b_slot   (command_b_slot),
    .entry_first    (command_first),
    .entry_last     (command_last),
    .entry_tag      (command_tag)
  );

  // ==========================================================================
  // Operand SRAMs
  // ==========================================================================

  // Ingress writes win the single port. A fetch that loses retries.
  logic         a_read;
  logic [5:0]   a_read_address;
  logic [255:0] a_read_values;
  logic [20:0]  a_read_mask_word;
  logic         b_read;
  logic [5:0]   b_read_address;
  logic [255:0] b_read_values;
  logic [20:0]  b_read_mask_word;

  logic       a_enable;
  logic [5:0] a_address;
  logic       b_enable;
  logic [5:0] b_address;

  assign a_enable  = a_write || a_read;
  assign a_address = a_write ? write_address : a_read_address;
  assign b_enable  = b_write || b_read;
  assign b_address = b_write ? write_address : b_read_address;

  spgemm_sram_64x256 u_a_values (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (write_values),
    .read_data  (a_read_values)
  );

  spgemm_sram_64x21 u_a_masks (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (write_mask_word),
    .read_data  (a_read_mask_word)
  );

  spgemm_sram_64x256 u_b_values (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (write_values),
    .read_data  (b_read_values)
  );

  spgemm_sram_64x21 u_b_masks (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (write_mask_word),
    .read_data  (b_read_mask_word)
  );

  // ==========================================================================
  // Row sequencer
  // ==========================================================================

  logic [LANES-1:0]      lane_done;
  logic                  step_start;
  logic [7:0]            next_step;
  logic                  step_advance;
  logic                  row_ready;
  logic [1:0]            start_entry;
  logic                  column_ready;
  logic [1:0]            stage1_entry;
  logic [1:0]            stage2_entry;
  logic [1:0]            stage3_entry;
  logic                  stage1_select;
  logic                  stage2_select;
  logic                  values_advance;
  logic [6:0]            stage3_element;
  logic                  stage3_ktile_first;
  logic [LANES-1:0][3:0] queue_free;
  logic [LANES-1:0]      element_valid;
  logic [LANES-1:0]      element_queued;
  logic                  elements_in_flight;
  logic [LANES-1:0]      merges_pending;
  logic                  tile_stall;
  logic                  tile_closing;
  logic                  tile_close;
  logic                  close_tile;
  logic [15:0]           close_tag;
  logic                  tile_written;
  logic                  written_tile;
  logic                  tile_free;
  logic                  free_tile;

  spgemm_row_sequencer #(
    .LANES             (LANES),
    .MERGE_QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
  ) u_row_sequencer (
    .clk                (clk),
    .reset_n            (reset_n),
    .lane_done          (lane_done),
    .step_start         (step_start),
    .next_step          (next_step),
    .step_advance       (step_advance),
    .row_ready          (row_ready),
    .start_entry        (start_entry),
    .column_ready       (column_ready),
    .command_valid      (command_valid),
    .command_first      (command_first),
    .command_last       (command_last),
    .command_tag        (command_tag),
    .retire             (retire),
    .retire_index       (retire_index),
    .stage1_entry       (stage1_entry),
    .stage2_entry       (stage2_entry),
    .stage3_entry       (stage3_entry),
    .stage1_select      (stage1_select),
    .stage2_select      (stage2_select),
    .values_advance     (values_advance),
    .stage3_element     (stage3_element),
    .stage3_ktile_first (stage3_ktile_first),
    .queue_free         (queue_free),
    .element_valid      (element_valid),
    .element_queued     (element_queued),
    .elements_in_flight (elements_in_flight),
    .tile_stall         (tile_stall),
    .tile_closing       (tile_closing),
    .tile_close         (tile_close),
    .close_tile         (close_tile),
    .close_tag          (close_tag),
    .tile_written       (tile_written),
    .written_tile       (written_tile),
    .tile_free          (tile_free),
    .free_tile          (free_tile)
  );

  // ==========================================================================
  // Operand buffers
  // ==========================================================================

  logic [15:0]            stage1_a_mask;
  logic [15:0]            stage2_a_mask;
  logic [255:0]           stage3_a_values;
  logic [LANES-1:0][15:0]  stage1_b_mask;
  logic [LANES-1:0][15:0]  stage2_b_mask;
  logic [LANES-1:0][255:0] stage3_b_values;

  spgemm_a_ring u_a_ring (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .next_step      (next_step),
    .step_advance   (step_advance),
    .row_ready      (row_ready),
    .start_entry    (start_entry),
    .command_valid  (command_valid),
    .command_a_slot (command_a_slot),
    .sram_write     (a_write),
    .read_request   (a_read),
    .read_address   (a_read_address),
    .read_values    (a_read_values),
    .read_mask_word (a_read_mask_word),
    .stage1_entry   (stage1_entry),
    .stage2_entry   (stage2_entry),
    .stage3_entry   (stage3_entry),
    .stage1_mask    (stage1_a_mask),
    .stage2_mask    (stage2_a_mask),
    .stage3_values  (stage3_a_values)
  );

  spgemm_b_buffer #(
    .LANES (LANES)
  ) u_b_buffer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .next_slot      (next_step[7:4]),
    .step_advance   (step_advance),
    .column_ready   (column_ready),
    .command_valid  (command_valid),
    .command_b_slot (command_b_slot),
    .sram_write     (b_write),
    .read_request   (b_read),
    .read_address   (b_read_address),
    .read_values    (b_read_values),
    .read_mask_word (b_read_mask_word),
    .stage1_select  (stage1_select),
    .stage2_select  (stage2_select),
    .values_advance (values_advance),
    .stage1_mask    (stage1_b_mask),
    .stage2_mask    (stage2_b_mask),
    .stage3_values  (stage3_b_values)
  );

  // ==========================================================================
  // Lanes and merges
  // ==========================================================================

  logic                   drain_read;
  logic [5:0]             drain_address;
  logic [LANES-1:0][63:0] drain_data;
  logic [LANES-1:0]       nan_stored;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]  element_id;
    logic        element_ktile_first;
    logic        element_has_products;
    logic [44:0] element_sum;

    spgemm_lane u_lane (
      .clk                  (clk),
      .reset_n              (reset_n),
      .step_start           (step_start),
      .stage1_a_mask        (stage1_a_mask),
      .stage1_b_mask        (stage1_b_mask[lane]),
      .lane_done            (lane_done[lane]),
      .stage2_a_mask        (stage2_a_mask),
      .stage2_b_mask        (stage2_b_mask[lane]),
      .stage3_a_values      (stage3_a_values),
      .stage3_b_values      (stage3_b_values[lane]),
      .stage3_element       (stage3_element),
      .stage3_ktile_first   (stage3_ktile_first),
      .element_valid        (element_valid[lane]),
      .element_id           (element_id),
      .element_ktile_first  (element_ktile_first),
      .element_has_products (element_has_products),
      .element_sum          (element_sum)
    );

    // The merge drops an element without products on a later k-tile before
    // its queue, and the sequencer counts queue entries the same way.
    assign element_queued[lane] = element_valid[lane] && (element_ktile_first || element_has_products);

    spgemm_merge #(
      .QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
    ) u_merge (
      .clk                  (clk),
      .rst_n                (reset_n),
      .request_valid        (element_valid[lane]),
      .request_element      (element_id),
      .request_ktile_first  (element_ktile_first),
      .request_has_products (element_has_products),
      .request_sum          (element_sum),
      .drain_read           (drain_read),
      .drain_address        (drain_address),
      .queue_free           (queue_free[lane]),
      .drain_data           (drain_data[lane]),
      .merges_pending       (merges_pending[lane]),
      .nan_stored           (nan_stored[lane])
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic tile_waiting;
  logic draining;
  logic drain_busy;

  spgemm_drain #(
    .LANES        (LANES),
    .READ_LATENCY (DRAIN_READ_LATENCY)
  ) u_drain (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .res_credit    (res_credit),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .tile_close    (tile_close),
    .close_tile    (close_tile),
    .close_tag     (close_tag),
    .tile_written  (tile_written),
    .written_tile  (written_tile),
    .tile_free     (tile_free),
    .free_tile     (free_tile),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .drain_data    (drain_data),
    .tile_waiting  (tile_waiting),
    .draining      (draining),
    .drain_busy    (drain_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  // Bit 4 holds itself until reset, so the register stays a plain vector.
  logic [7:0] status_next;

  assign status_next[0] = (|command_valid) || elements_in_flight || (|merges_pending) || tile_closing || drain_busy;
  assign status_next[1] = retire;
  assign status_next[2] = draining;
  assign status_next[3] = tile_stall;
  assign status_next[4] = status[4] || (|nan_stored);
  assign status_next[5] = tile_waiting;
  assign status_next[6] = 1'b0;
  assign status_next[7] = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      status <= 8'd0;
    else
      status <= status_next;
  end

endmodule
