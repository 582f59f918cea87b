// ============================================================================
// tb_merge_overflow.sv : merge queue overflow check, armed and disarmed
// ============================================================================

module tb_merge_overflow;

  localparam int QUEUE_DEPTH = 10;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        request_valid;
  logic [6:0]  request_element;
  logic        request_ktile_first;
  logic        request_has_products;
  logic [44:0] request_sum;
  logic        drain_read;
  logic [5:0]  drain_address;
  logic [3:0]  queue_free;
  logic [63:0] drain_data;
  logic        merges_pending;
  logic        nan_stored;

  spgemm_merge #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_merge (
    .clk                  (clk),
    .rst_n                (rst_n),
    .request_valid        (request_valid),
    .request_element      (request_element),
    .request_ktile_first  (request_ktile_first),
    .request_has_products (request_has_products),
    .request_sum          (request_sum),
    .drain_read           (drain_read),
    .drain_address        (drain_address),
    .queue_free           (queue_free),
    .drain_data           (drain_data),
    .merges_pending       (merges_pending),
    .nan_stored           (nan_stored)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Modes
  // ==========================================================================

  // full          fill the queue to its depth under a held drain
  // overflow      the same, then one request more, which must stop the run
  // before_reset  a full queue and a request on every edge while the reset
  //               has not yet arrived, as from a random start
  string mode;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "full";

    request_valid        = 1'b0;
    request_element      = 7'd0;
    request_ktile_first  = 1'b0;
    request_has_products = 1'b1;
    request_sum          = 45'd0;
    drain_read           = 1'b1;
    drain_address        = 6'd63;

    // A later k-tile's merge reads, so a held drain keeps it queued.
    if (mode == "before_reset") begin
      rst_n = 1'b1;
      u_merge.free_count = 4'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        u_merge.queue_ktile_first[i] = 1'b0;
      @(negedge clk);
      request_valid = 1'b1;
      repeat (4) @(negedge clk);
      request_valid = 1'b0;
    end

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      request_valid   = 1'b1;
      request_element = 7'(2 * i);
      @(negedge clk);
    end
    request_valid = 1'b0;

    if (queue_free != 4'd0) begin
      $display("BENCH FAIL tb_merge_overflow: queue_free %0d after %0d requests", queue_free, QUEUE_DEPTH);
      $fatal(1);
    end

    if (mode == "overflow") begin
      request_valid   = 1'b1;
      request_element = 7'd100;
      @(negedge clk);
      request_valid = 1'b0;
      @(negedge clk);
      $display("BENCH FAIL tb_merge_overflow: request into a full queue passed unchecked");
      $fatal(1);
    end

    repeat (4) @(negedge clk);
    $display("BENCH PASS tb_merge_overflow: %s", mode);
    $finish;
  end

endmodule
