// ============================================================================
// tb_numerics.sv : vector testbench of the combinational numerics units
// ============================================================================

module tb_numerics;

  localparam int MAX_VECTORS = 4096;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic [15:0] multiply_a;
  logic [15:0] multiply_b;
  logic [44:0] multiply_product;
  logic [44:0] add_x;
  logic [44:0] add_y;
  logic [48:0] add_sum;
  logic [48:0] normalize_sum;
  logic [44:0] normalize_value;
  logic [31:0] convert_fp32;
  logic [44:0] convert_value;
  logic [44:0] round_value;
  logic [31:0] round_fp32;

  spgemm_bf16_multiply u_multiply (
    .a       (multiply_a),
    .b       (multiply_b),
    .product (multiply_product)
  );

  spgemm_ext_align_add u_align_add (
    .x   (add_x),
    .y   (add_y),
    .sum (add_sum)
  );

  spgemm_ext_normalize u_normalize (
    .sum   (normalize_sum),
    .value (normalize_value)
  );

  spgemm_fp32_to_ext u_fp32_to_ext (
    .fp32  (convert_fp32),
    .value (convert_value)
  );

  spgemm_ext_to_fp32 u_ext_to_fp32 (
    .value (round_value),
    .fp32  (round_fp32)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [79:0]  multiply_vectors    [MAX_VECTORS];
  logic [139:0] align_add_vectors   [MAX_VECTORS];
  logic [95:0]  normalize_vectors   [MAX_VECTORS];
  logic [79:0]  fp32_to_ext_vectors [MAX_VECTORS];
  logic [79:0]  ext_to_fp32_vectors [MAX_VECTORS];

  string cases;
  int    errors;
  int    checked;

  task automatic report(string unit, int index, logic [255:0] got, logic [255:0] want);
    errors++;
    if (errors <= 20)
      $display("MISMATCH %s vector %0d: got %h expected %h", unit, index, got, want);
  endtask

  function automatic int vector_count(logic [139:0] word, string unit);
    if ($isunknown(word) || word == 0 || word >= MAX_VECTORS) begin
      $display("BENCH FAIL %s: no vectors read", unit);
      $fatal(1);
    end
    return int'(word);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  initial begin
    int count;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/numerics";

    $readmemh({cases, "/multiply.hex"}, multiply_vectors);
    $readmemh({cases, "/align_add.hex"}, align_add_vectors);
    $readmemh({cases, "/normalize.hex"}, normalize_vectors);
    $readmemh({cases, "/fp32_to_ext.hex"}, fp32_to_ext_vectors);
    $readmemh({cases, "/ext_to_fp32.hex"}, ext_to_fp32_vectors);

    errors  = 0;
    checked = 0;

    // multiply
    count = vector_count(140'(multiply_vectors[0]), "multiply");
    for (int i = 1; i <= count; i++) begin
      {multiply_a, multiply_b} = multiply_vectors[i][76:45];
      #1;
      if (multiply_product !== multiply_vectors[i][44:0])
        report("multiply", i, 256'(multiply_product), 256'(multiply_vectors[i][44:0]));
      checked++;
    end

    // align and add
    count = vector_count(align_add_vectors[0], "align_add");
    for (int i = 1; i <= count; i++) begin
      {add_x, add_y} = align_add_vectors[i][138:49];
      #1;
      if (add_sum !== align_add_vectors[i][48:0])
        report("align_add", i, 256'(add_sum), 256'(align_add_vectors[i][48:0]));
      checked++;
    end

    // normalize
    count = vector_count(140'(normalize_vectors[0]), "normalize");
    for (int i = 1; i <= count; i++) begin
      normalize_sum = normalize_vectors[i][93:45];
      #1;
      if (normalize_value !== normalize_vectors[i][44:0])
        report("normalize", i, 256'(normalize_value), 256'(normalize_vectors[i][44:0]));
      checked++;
    end

    // FP32 to extended
    count = vector_count(140'(fp32_to_ext_vectors[0]), "fp32_to_ext");
    for (int i = 1; i <= count; i++) begin
      convert_fp32 = fp32_to_ext_vectors[i][76:45];
      #1;
      if (convert_value !== fp32_to_ext_vectors[i][44:0])
        report("fp32_to_ext", i, 256'(convert_value), 256'(fp32_to_ext_vectors[i][44:0]));
      checked++;
    end

    // extended to FP32
    count = vector_count(140'(ext_to_fp32_vectors[0]), "ext_to_fp32");
    for (int i = 1; i <= count; i++) begin
      round_value = ext_to_fp32_vectors[i][76:32];
      #1;
      if (round_fp32 !== ext_to_fp32_vectors[i][31:0])
        report("ext_to_fp32", i, 256'(round_fp32), 256'(ext_to_fp32_vectors[i][31:0]));
      checked++;
    end

    if (errors == 0)
      $display("BENCH PASS tb_numerics: %0d vectors", checked);
    else
      $display("BENCH FAIL tb_numerics: %0d of %0d vectors wrong", errors, checked);
    $finish;
  end

endmodule
