// ============================================================================
// tb_merge.sv : cycle-exact trace testbench of spgemm_merge
// ============================================================================

module tb_merge;

  localparam int MAX_CYCLES = 4096;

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
    .nan_stored           (nan_stored)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Trace
  // ==========================================================================

  logic [63:0]  stimulus [MAX_CYCLES];
  logic [111:0] expected [MAX_CYCLES];

  string cases;
  int    errors;
  int    cycle;
  int    count;
  int    writes;
  int    drains;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/numerics";
    $readmemh({cases, "/merge_stimulus.hex"}, stimulus);
    $readmemh({cases, "/merge_expected.hex"}, expected);

    if ($isunknown(stimulus[0]) || stimulus[0] == 0 || 112'(stimulus[0]) != expected[0]) begin
      $display("BENCH FAIL tb_merge: no trace read, or stimulus and expected differ in length");
      $fatal(1);
    end
    count = int'(stimulus[0]);

    errors = 0;
    writes = 0;
    drains = 0;
    {request_valid, request_element, request_ktile_first, request_has_products, request_sum} = '0;
    {drain_read, drain_address} = '0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < count; cycle++) begin
      request_valid        = stimulus[cycle + 1][61];
      request_element      = stimulus[cycle + 1][60:54];
      request_ktile_first  = stimulus[cycle + 1][53];
      request_has_products = stimulus[cycle + 1][52];
      request_sum          = stimulus[cycle + 1][51:7];
      drain_read           = stimulus[cycle + 1][6];
      drain_address        = stimulus[cycle + 1][5:0];
      #1;
      check_outputs(expected[cycle + 1]);
      @(negedge clk);
    end

    if (errors == 0)
      $display("BENCH PASS tb_merge: %0d cycles, %0d writes, %0d drain words", count, writes, drains);
    else
      $display("BENCH FAIL tb_merge: %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Per-cycle comparison
  // ==========================================================================

  task automatic check_outputs(logic [111:0] want);
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_mask;
    logic [31:0] written_half;
    logic [63:0] want_mask;

    write_enable  = u_merge.u_acc.write_enable;
    write_address = u_merge.u_acc.write_address;
    write_mask    = u_merge.u_acc.write_mask;
    written_half  = want[97] ? u_merge.u_acc.write_data[63:32] : u_merge.u_acc.write_data[31:0];
    want_mask     = want[97] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

    if (queue_free !== want[110:107] || merges_pending !== want[106] || nan_stored !== want[105]) begin
      mismatch($sformatf("queue_free %0d pending %b nan %b, expected %0d %b %b",
                         queue_free, merges_pending, nan_stored, want[110:107], want[106], want[105]));
    end

    if (write_enable !== want[104]) begin
      mismatch($sformatf("write_enable %b, expected %b", write_enable, want[104]));
    end else if (want[104]) begin
      writes++;
      if (write_address !== want[103:98] || write_mask !== want_mask || written_half !== want[96:65])
        mismatch($sformatf("write %h mask %h word %h, expected %h half %b word %h",
                           write_address, write_mask, written_half, want[103:98], want[97], want[96:65]));
    end

    if (want[64]) begin
      drains++;
      if (drain_data !== want[63:0])
        mismatch($sformatf("drain_data %h, expected %h", drain_data, want[63:0]));
    end
  endtask

  task automatic mismatch(string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

endmodule
