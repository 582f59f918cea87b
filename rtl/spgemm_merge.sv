// ============================================================================
// spgemm_merge.sv : lane merge queue, accumulator and write-back
// ============================================================================

module spgemm_merge #(
  // Ten entries let one-cycle row steps follow each other with eight elements
  // between lane stage 1 and the queue. The depth must stay below 16.
  parameter int QUEUE_DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [6:0]  request_element,
  input  logic        request_ktile_first,
  input  logic        request_has_products,
  input  logic [44:0] request_sum,

  input  logic        drain_read,
  input  logic [5:0]  drain_address,

  output logic [3:0]  queue_free,
  output logic [63:0] drain_data,
  output logic        merges_pending,
  output logic        nan_stored
);

  localparam int          POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam logic [3:0]  DEPTH_COUNT   = 4'(QUEUE_DEPTH);
  localparam logic [1:0]  CLASS_NAN     = 2'd2;
  localparam logic [31:0] HALF_ONES     = 32'hFFFF_FFFF;

  // ==========================================================================
  // Merge queue
  // ==========================================================================

  // An element without products on a later k-tile keeps its stored value, so
  // its request is dropped here and takes no entry.
  logic push;

  assign push = request_valid && (request_ktile_first || request_has_products);

  logic [6:0]               queue_element     [QUEUE_DEPTH];
  logic                     queue_ktile_first [QUEUE_DEPTH];
  logic [44:0]              queue_sum         [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [3:0]               free_count;
  logic                     pop;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_element[write_pointer]     <= request_element;
      queue_ktile_first[write_pointer] <= request_ktile_first;
      queue_sum[write_pointer]         <= request_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_count    <= DEPTH_COUNT;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;

      if (pop)
        read_pointer <= read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;

      free_count <= free_count + {3'd0, pop} - {3'd0, push};
    end
  end

  // queue_free counts the entries left after the requests and issues of
  // earlier cycles. As many requests as it shows may arrive from this cycle
  // on, whatever the drain holds back.
  assign queue_free = free_count;

  logic        head_valid;
  logic [6:0]  head_element;
  logic        head_ktile_first;
  logic [44:0] head_sum;

  assign head_valid       = free_count != DEPTH_COUNT;
  assign head_element     = queue_element[read_pointer];
  assign head_ktile_first = queue_ktile_first[read_pointer];
  assign head_sum         = queue_sum[read_pointer];

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Stages 1 to 5 hold merges between their read and their write. A merge
  // that reads waits while one of them holds the same element, because the
  // regfile returns the old word on a read at the write edge. A merge on a
  // First k-tile does not read, so neither the drain nor a hazard holds it.
  logic       stage_valid   [1:5];
  logic [6:0] stage_element [1:5];
  logic       hazard;

  always_comb begin
    hazard = 1'b0;
    for (int s = 1; s <= 5; s++)
      if (stage_valid[s] && stage_element[s] == head_element)
        hazard = 1'b1;
  end

  logic merge_read;

  assign pop        = head_valid && (head_ktile_first || (!drain_read && !hazard));
  assign merge_read = pop && !head_ktile_first;

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign read_enable  = drain_read || merge_read;
  assign read_address = drain_read ? drain_address : head_element[6:1];

  spgemm_regfile_64x64 u_acc (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ==========================================================================
  // Stage 1: read and convert the stored value
  // ==========================================================================

  logic        read_ktile_first;
  logic [44:0] read_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid[1] <= 1'b0;
    else
      stage_valid[1] <= pop;
  end

  always_ff @(posedge clk) begin
    stage_element[1] <= head_element;
    read_ktile_first <= head_ktile_first;
    read_sum         <= head_sum;
  end

  logic [31:0] stored_word;
  logic [44:0] stored_value;
  logic [44:0] previous_value;

  assign stored_word    = stage_element[1][0] ? read_data[63:32] : read_data[31:0];
  assign previous_value = read_ktile_first ? 45'd0 : stored_value;

  spgemm_fp32_to_ext u_stored_to_ext (
    .fp32  (stored_word),
    .value (stored_value)
  );

  // ==========================================================================
  // Stage 2: align and add
  // ==========================================================================

  logic [44:0] add_sum;
  logic [44:0] add_previous;
  logic [48:0] merged_raw;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid[2] <= 1'b0;
    else
      stage_valid[2] <= stage_valid[1];
  end

  always_ff @(posedge clk) begin
    stage_element[2] <= stage_element[1];
    add_sum          <= read_sum;
    add_previous     <= previous_value;
  end

  spgemm_ext_align_add u_merge_add (
    .x   (add_sum),
    .y   (add_previous),
    .sum (merged_raw)
  );

  // ==========================================================================
  // Stage 3: normalize
  // ==========================================================================

  logic [48:0] normalize_raw;
  logic [44:0] merged_value;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid[3] <= 1'b0;
    else
      stage_valid[3] <= stage_valid[2];
  end

  always_ff @(posedge clk) begin
    stage_element[3] <= stage_element[2];
    normalize_raw    <= merged_raw;
  end

  spgemm_ext_normalize u_merge_normalize (
    .sum   (normalize_raw),
    .value (merged_value)
  );

  // ==========================================================================
  // Stage 4: round to FP32
  // ==========================================================================

  logic [44:0] round_value;
  logic [31:0] rounded_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid[4] <= 1'b0;
    else
      stage_valid[4] <= stage_valid[3];
  end

  always_ff @(posedge clk) begin
    stage_element[4] <= stage_element[3];
    round_value      <= merged_value;
  end

  spgemm_ext_to_fp32 u_merge_round (
    .value (round_value),
    .fp32  (rounded_word)
  );

  // ==========================================================================
  // Stage 5: write the word half
  // ==========================================================================

  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[5] <= 1'b0;
      nan_stored     <= 1'b0;
    end else begin
      stage_valid[5] <= stage_valid[4];
      nan_stored     <= stage_valid[4] && round_value[44:43] == CLASS_NAN;
    end
  end

  always_ff @(posedge clk) begin
    stage_element[5] <= stage_element[4];
    write_word       <= rounded_word;
  end

  assign write_enable  = stage_valid[5];
  assign write_address = stage_element[5][6:1];
  assign write_data    = {write_word, write_word};
  assign write_mask    = stage_element[5][0] ? {HALF_ONES, 32'd0} : {32'd0, HALF_ONES};

  // ==========================================================================
  // Drain data
  // ==========================================================================

  // The word read with drain_read in cycle c is on drain_data from cycle c + 2
  // until the next drain read returns.
  logic drain_returned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_returned <= 1'b0;
    else
      drain_returned <= drain_read;
  end

  always_ff @(posedge clk) begin
    if (drain_returned)
      drain_data <= read_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    merges_pending = head_valid;
    for (int s = 1; s <= 5; s++)
      merges_pending = merges_pending || stage_valid[s];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A read must never meet a pending write of the element it returns. A merge
  // reads one half, and a write is pending from issue to the write edge. The
  // drain reads both halves, and a queued merge is pending as well.
  logic [3:0] occupancy;
  logic       merge_read_hazard;
  logic       drain_read_hazard;

  assign occupancy = DEPTH_COUNT - free_count;

  always_comb begin
    merge_read_hazard = 1'b0;
    drain_read_hazard = 1'b0;

    for (int s = 1; s <= 5; s++) begin
      if (stage_valid[s] && merge_read && stage_element[s] == head_element)
        merge_read_hazard = 1'b1;
      if (stage_valid[s] && drain_read && stage_element[s][6:1] == drain_address)
        drain_read_hazard = 1'b1;
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      int offset;
      offset = (i + QUEUE_DEPTH - int'(read_pointer)) % QUEUE_DEPTH;
      if (offset < int'(occupancy) && drain_read && queue_element[i][6:1] == drain_address)
        drain_read_hazard = 1'b1;
    end
  end

  // The engine's reset is a registered copy with no reset of its own, so the
  // merge holds random state until the reset first reaches it. Before the
  // top's reset arrives, the engine's reset shows the power-up contents of
  // the pin register, the top's copy and the core synchronizer, one at each
  // of the first three edges, so a low among them is no reset. The checks
  // are armed at the third low edge in a row. The flag is kept out of
  // synthesis, because even logic that is removed later renumbers the
  // netlist.
`ifndef SYNTHESIS
  logic [1:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = 2'd0;
    reset_seen  = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;

    if (!rst_n && reset_edges == 2'd2)
      reset_seen <= 1'b1;
  end

  read_after_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !merge_read_hazard && !drain_read_hazard);

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && free_count == 4'd0 && !pop));
`endif

endmodule
