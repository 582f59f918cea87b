// ============================================================================
// tb_accumulate.sv : token-trace testbench of spgemm_accumulate
// ============================================================================

module tb_accumulate;

  localparam int MAX_CYCLES   = 8192;
  localparam int MAX_ELEMENTS = 1024;

  // ==========================================================================
  // Unit under test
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

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Trace
  // ==========================================================================

  logic [43:0] stimulus [MAX_CYCLES];
  logic [79:0] expected [MAX_ELEMENTS];

  string cases;
  int    errors;
  int    cycle;
  int    next_element;
  int    stimulus_count;
  int    expected_count;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/numerics";
    $readmemh({cases, "/accumulate_stimulus.hex"}, stimulus);
    $readmemh({cases, "/accumulate_expected.hex"}, expected);

    if ($isunknown(stimulus[0]) || $isunknown(expected[0]) || stimulus[0] == 0 || expected[0] == 0) begin
      $display("BENCH FAIL tb_accumulate: no trace read");
      $fatal(1);
    end
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);

    errors       = 0;
    next_element = 0;
    {token_valid, token_product, token_a, token_b, token_first, token_last, token_element, token_ktile_first} = '0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // cycle c starts at a rising edge; inputs change and outputs are
    // sampled at the falling edge inside it
    for (cycle = 0; cycle < stimulus_count; cycle++) begin
      {token_valid, token_product, token_a, token_b, token_first, token_last, token_element, token_ktile_first} =
        stimulus[cycle + 1];
      #1;
      check_outputs();
      @(negedge clk);
    end

    if (next_element != expected_count) begin
      errors++;
      $display("MISMATCH %0d of %0d elements seen", next_element, expected_count);
    end

    if (errors == 0)
      $display("BENCH PASS tb_accumulate: %0d elements in %0d cycles", expected_count, stimulus_count);
    else
      $display("BENCH FAIL tb_accumulate: %0d errors", errors);
    $finish;
  end

  task automatic check_outputs();
    logic [79:0] want;

    if (element_valid !== 1'b1 && element_valid !== 1'b0) begin
      errors++;
      $display("MISMATCH cycle %0d: element_valid unknown", cycle);
      return;
    end
    if (!element_valid)
      return;

    if (next_element >= expected_count) begin
      errors++;
      $display("MISMATCH cycle %0d: unexpected element %h", cycle, element_id);
      return;
    end

    want = expected[next_element + 1];
    if (cycle != int'(want[73:54]) || element_id !== want[53:47] || element_ktile_first !== want[46] ||
        element_has_products !== want[45] || element_sum !== want[44:0]) begin
      errors++;
      if (errors <= 20)
        $display("MISMATCH element %0d at cycle %0d: id %h kf %b hp %b sum %h, expected cycle %0d id %h kf %b hp %b sum %h",
                 next_element, cycle, element_id, element_ktile_first, element_has_products, element_sum,
                 want[73:54], want[53:47], want[46], want[45], want[44:0]);
    end
    next_element++;
  endtask

endmodule
