// ============================================================================
// tb_merge_flush_flag.sv : merge flush flag output, cycle by cycle
// ============================================================================

module tb_merge_flush_flag;

  localparam int MAX_REQUESTS = 1024;
  localparam int SPACING      = 8;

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
  logic        overflow_stored;
  logic        flush_stored;

  spgemm_merge u_merge (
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
    .nan_stored           (nan_stored),
    .overflow_stored      (overflow_stored),
    .flush_stored         (flush_stored)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // first [99:96], element [95:88], sum [87:40], word [39:8], overflow [7:4],
  // flushed [3:0]
  logic [99:0] vectors [MAX_REQUESTS];
  int          pending [$];
  string       path;
  int          count;
  int          errors;
  int          writes;
  int          flushes;
  int          overflows;
  bit          running;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL tb_merge_flush_flag: no +vectors");
      $fatal(1);
    end
    for (int i = 0; i < MAX_REQUESTS; i++)
      vectors[i] = {4'hF, 96'h0};
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_REQUESTS && vectors[count][99:96] != 4'hF)
      count++;
    if (count == 0) begin
      $display("BENCH FAIL tb_merge_flush_flag: no vectors read from %s", path);
      $fatal(1);
    end

    errors = 0;
    writes = 0;
    flushes = 0;
    overflows = 0;
    running = 1'b0;
    {request_valid, request_element, request_ktile_first, request_sum} = '0;
    request_has_products = 1'b1;
    {drain_read, drain_address} = '0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;

    for (int n = 0; n < count; n++) begin
      request_valid       = 1'b1;
      request_ktile_first = vectors[n][96];
      request_element     = vectors[n][94:88];
      request_sum         = vectors[n][84:40];
      pending.push_back(n);
      @(negedge clk);
      request_valid = 1'b0;
      repeat (SPACING - 1) @(negedge clk);
    end
    repeat (SPACING) @(negedge clk);

    if (pending.size() != 0)
      mismatch($sformatf("%0d requests never written", pending.size()));
    if (errors == 0)
      $display("BENCH PASS tb_merge_flush_flag: %0d writes, %0d flushes, %0d overflows", writes, flushes, overflows);
    else
      $display("BENCH FAIL tb_merge_flush_flag: %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================

  // Both flag outputs are high exactly in the cycle after the write that
  // sets them, and low in every other cycle.
  logic flush_expected;
  logic overflow_expected;
  logic written;

  always @(negedge clk) begin
    logic [99:0] want;
    logic [31:0] word;

    if (!running) begin
      flush_expected    = 1'b0;
      overflow_expected = 1'b0;
      written           = 1'b0;
    end else begin
      if (flush_stored != flush_expected)
        mismatch($sformatf("flush_stored %b, expected %b in the cycle after the write", flush_stored, flush_expected));
      if (overflow_stored != overflow_expected)
        mismatch($sformatf("overflow_stored %b, expected %b in the cycle after the write",
                           overflow_stored, overflow_expected));
      if (!written && (flush_stored || overflow_stored))
        mismatch("flag output without a write in the cycle before");
      flushes += int'(flush_stored);
      overflows += int'(overflow_stored);
      flush_expected    = 1'b0;
      overflow_expected = 1'b0;
      written           = 1'b0;

      if (u_merge.u_acc.write_enable) begin
        writes++;
        written = 1'b1;
        if (pending.size() == 0) begin
          mismatch("write without a request");
        end else begin
          want = vectors[pending.pop_front()];
          word = want[88] ? u_merge.u_acc.write_data[63:32] : u_merge.u_acc.write_data[31:0];
          if (u_merge.u_acc.write_address != want[94:89] || word != want[39:8])
            mismatch($sformatf("element %02h: wrote %08h at %02h, expected %08h", want[94:88], word,
                               u_merge.u_acc.write_address, want[39:8]));
          if (nan_stored != (want[39:8] == 32'h7FC0_0000))
            mismatch($sformatf("element %02h: nan_stored %b with word %08h", want[94:88], nan_stored, want[39:8]));
          flush_expected    = want[0];
          overflow_expected = want[4];
        end
      end
    end
  end

  task automatic mismatch(string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %0t: %s", $time, text);
  endtask

endmodule
