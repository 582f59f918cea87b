// ============================================================================
// tb_merge_late_change.sv : merge flush and overflow output, cycle by cycle
// ============================================================================

module tb_merge_late_change;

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
    .overflow_stored      (overflow_stored)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [95:0] vectors [MAX_REQUESTS];
  int          pending [$];
  string       path;
  int          count;
  int          errors;
  int          writes;
  int          overflows;
  bit          running;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL tb_merge_late_change: no +vectors");
      $fatal(1);
    end
    for (int i = 0; i < MAX_REQUESTS; i++)
      vectors[i] = {4'hF, 92'h0};
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_REQUESTS && vectors[count][95:92] != 4'hF)
      count++;
    if (count == 0) begin
      $display("BENCH FAIL tb_merge_late_change: no vectors read from %s", path);
      $fatal(1);
    end

    errors = 0;
    writes = 0;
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
      request_ktile_first = vectors[n][92];
      request_element     = vectors[n][90:84];
      request_sum         = vectors[n][80:36];
      pending.push_back(n);
      @(negedge clk);
      request_valid = 1'b0;
      repeat (SPACING - 1) @(negedge clk);
    end
    repeat (SPACING) @(negedge clk);

    if (pending.size() != 0)
      mismatch($sformatf("%0d requests never written", pending.size()));
    if (errors == 0)
      $display("BENCH PASS tb_merge_late_change: %0d writes, %0d overflows", writes, overflows);
    else
      $display("BENCH FAIL tb_merge_late_change: %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================

  // The flag output is high exactly in the cycle after the overflowing write.
  logic flag_expected;
  logic flag_written;

  always @(negedge clk) begin
    logic [95:0] want;
    logic [31:0] word;

    if (!running) begin
      flag_expected = 1'b0;
      flag_written  = 1'b0;
    end else begin
      if (overflow_stored != flag_expected)
        mismatch($sformatf("overflow_stored %b, expected %b in the cycle after the write",
                           overflow_stored, flag_expected));
      if (!flag_written && overflow_stored)
        mismatch("overflow_stored without a write in the cycle before");
      overflows += int'(overflow_stored);
      flag_expected = 1'b0;
      flag_written  = 1'b0;

      if (u_merge.u_acc.write_enable) begin
        writes++;
        flag_written = 1'b1;
        if (pending.size() == 0) begin
          mismatch("write without a request");
        end else begin
          want = vectors[pending.pop_front()];
          word = want[84] ? u_merge.u_acc.write_data[63:32] : u_merge.u_acc.write_data[31:0];
          if (u_merge.u_acc.write_address != want[90:85] || word != want[35:4])
            mismatch($sformatf("element %02h: wrote %08h at %02h, expected %08h", want[90:84], word,
                               u_merge.u_acc.write_address, want[35:4]));
          if (nan_stored != (want[35:4] == 32'h7FC0_0000))
            mismatch($sformatf("element %02h: nan_stored %b with word %08h", want[90:84], nan_stored, want[35:4]));
          flag_expected = want[0];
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
