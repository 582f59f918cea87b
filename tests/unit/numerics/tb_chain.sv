// ============================================================================
// tb_chain.sv : accumulate and merge testbench over whole tile pairs
// ============================================================================

module tb_chain;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_WORDS  = 512;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        token_valid;
  logic        token_product;
  logic [15:0] token_a;
  logic [15:0] token_b;
  logic        token_first;
  logic        token_last;
  logic [6:0]  token_element;
  logic        token_ktile_first;
  logic        element_valid;
  logic [6:0]  element_id;
  logic        element_ktile_first;
  logic        element_has_products;
  logic [44:0] element_sum;
  logic        drain_read;
  logic [5:0]  drain_address;
  logic [3:0]  queue_free;
  logic [63:0] drain_data;
  logic        merges_pending;
  logic        nan_stored;

  spgemm_accumulate u_accumulate (
    .clk                  (clk),
    .rst_n                (rst_n),
    .token_valid          (token_valid),
    .token_product        (token_product),
    .token_a              (token_a),
    .token_b              (token_b),
    .token_first          (token_first),
    .token_last           (token_last),
    .token_element        (token_element),
    .token_ktile_first    (token_ktile_first),
    .element_valid        (element_valid),
    .element_id           (element_id),
    .element_ktile_first  (element_ktile_first),
    .element_has_products (element_has_products),
    .element_sum          (element_sum)
  );

  spgemm_merge u_merge (
    .clk                  (clk),
    .rst_n                (rst_n),
    .request_valid        (element_valid),
    .request_element      (element_id),
    .request_ktile_first  (element_ktile_first),
    .request_has_products (element_has_products),
    .request_sum          (element_sum),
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
  // Trace
  // ==========================================================================

  logic [51:0] stimulus [MAX_CYCLES];
  logic [71:0] expected [MAX_WORDS];

  string      cases;
  int         errors;
  int         cycle;
  int         count;
  int         expected_count;
  int         next_word;
  int         nan_pulses;
  logic [1:0] drain_history;
  logic [5:0] address_history [2];

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/numerics";
    $readmemh({cases, "/chain_stimulus.hex"}, stimulus);
    $readmemh({cases, "/chain_expected.hex"}, expected);

    if ($isunknown(stimulus[0]) || $isunknown(expected[0]) || stimulus[0] == 0 || expected[0] == 0) begin
      $display("BENCH FAIL tb_chain: no trace read");
      $fatal(1);
    end
    count          = int'(stimulus[0]);
    expected_count = int'(expected[0]);

    errors        = 0;
    next_word     = 0;
    nan_pulses    = 0;
    drain_history = '0;
    {token_valid, token_product, token_a, token_b, token_first, token_last, token_element, token_ktile_first} = '0;
    {drain_read, drain_address} = '0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < count; cycle++) begin
      {token_valid, token_product, token_a, token_b, token_first, token_last, token_element, token_ktile_first} =
        stimulus[cycle + 1][50:7];
      drain_read    = stimulus[cycle + 1][6];
      drain_address = stimulus[cycle + 1][5:0];
      #1;
      check_drain();
      if (nan_stored === 1'b1)
        nan_pulses++;
      drain_history      = {drain_history[0], drain_read};
      address_history[1] = address_history[0];
      address_history[0] = drain_address;
      @(negedge clk);
    end

    if (next_word != expected_count) begin
      errors++;
      $display("MISMATCH %0d of %0d drained words seen", next_word, expected_count);
    end
    if (merges_pending !== 1'b0) begin
      errors++;
      $display("MISMATCH merges still pending at the end");
    end

    if (errors == 0)
      $display("BENCH PASS tb_chain: %0d cycles, %0d drained words, %0d NaN stores", count, next_word, nan_pulses);
    else
      $display("BENCH FAIL tb_chain: %0d errors", errors);
    $finish;
  end

  // drain_data two cycles after each drain_read
  task automatic check_drain();
    logic [71:0] want;

    if (!drain_history[1])
      return;
    if (next_word >= expected_count) begin
      errors++;
      $display("MISMATCH cycle %0d: unexpected drain word", cycle);
      return;
    end

    want = expected[next_word + 1];
    if (address_history[1] !== want[69:64] || drain_data !== want[63:0]) begin
      errors++;
      if (errors <= 20)
        $display("MISMATCH cycle %0d: address %h word %h, expected %h %h",
                 cycle, address_history[1], drain_data, want[69:64], want[63:0]);
    end
    next_word++;
  endtask

endmodule
