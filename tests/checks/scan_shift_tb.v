// ============================================================================
// scan_shift_tb.v : shift random patterns through the stitched chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS_MAX = 20;
  localparam integer CYCLES_MAX = 8192;
  localparam real    PERIOD_NS  = 10.0;

  // Both resets stay high while the chains shift, as the test procedure
  // holds them and the shift constraints assume.
  reg                   clk       = 1'b0;
  reg                   rst_n     = 1'b1;
  reg                   scan_en   = 1'b1;
  reg                   test_mode = 1'b1;
  reg  [CHAINS_MAX-1:0] scan_in   = {CHAINS_MAX{1'b0}};
  wire [CHAINS_MAX-1:0] scan_out;

  // Functional inputs stay unconnected and read as unknown, so any leak of
  // D into a chain shows as a mismatch.
`ifdef CLUSTER_LEVEL
  spgemm_cluster dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .axi_rst_n (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  spgemm_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  integer chains;
  integer compare_bits;
  integer seed;
  integer length     [0:CHAINS_MAX-1];
  integer inversions [0:CHAINS_MAX-1];
  integer longest;
  integer chain;
  integer value;
  reg     table_ok;

  initial begin
    table_ok = 1'b1;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > CHAINS_MAX)
      table_ok = 1'b0;
    if (!$value$plusargs("compare=%d", compare_bits))
      compare_bits = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    longest = 0;
    for (chain = 0; chain < chains && table_ok; chain = chain + 1) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      else
        table_ok = 1'b0;
      if ($value$plusargs($sformatf("inversions%0d=%%d", chain), value))
        inversions[chain] = value;
      else
        table_ok = 1'b0;
      if (table_ok && length[chain] > longest)
        longest = length[chain];
    end
    if (longest + compare_bits > CYCLES_MAX)
      table_ok = 1'b0;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit is driven at a falling edge and scan_out is sampled 3 ns later,
  // before the next rising edge, so a chain of L flops returns the bit
  // driven L cycles before.
  reg [CHAINS_MAX-1:0] sent [0:CYCLES_MAX-1];
  reg [CHAINS_MAX-1:0] seen [0:CYCLES_MAX-1];
  integer              cycles;
  integer              cycle;
  integer              bit_index;

  task shift_patterns;
    begin
      cycles = longest + compare_bits;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (bit_index = 0; bit_index < CHAINS_MAX; bit_index = bit_index + 1)
          sent[cycle][bit_index] = $random(seed);
        scan_in = sent[cycle];
        #3.0;
        seen[cycle] = scan_out;
        #(PERIOD_NS - 3.0);
      end
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================

  function integer mismatches (input integer chain_index, input integer delay, input integer parity);
    integer t;
    begin
      mismatches = 0;
      for (t = delay; t < delay + compare_bits; t = t + 1)
        if (seen[t][chain_index] !== (sent[t - delay][chain_index] ^ parity[0]))
          mismatches = mismatches + 1;
    end
  endfunction

  // On a miss, the delay and parity that do fit are searched for, so the
  // report gives the length the chain really has.
  function integer measured_length (input integer chain_index);
    integer delay;
    begin
      measured_length = -1;
      for (delay = 0; delay + compare_bits <= cycles && measured_length < 0; delay = delay + 1)
        if (mismatches(chain_index, delay, 0) == 0 || mismatches(chain_index, delay, 1) == 0)
          measured_length = delay;
    end
  endfunction

  integer failures;
  integer missed;
  integer fitting;

  initial begin
    #1.0;
    if (!table_ok) begin
      $display("scan shift: chain table missing or too long (+chains, +length<N>, +inversions<N>)");
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    shift_patterns();

    failures = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      missed = mismatches(chain, length[chain], inversions[chain] % 2);
      if (missed == 0)
        $display("scan chain %0d: %0d flops, %0d inversions, %0d bits, no mismatch",
                 chain, length[chain], inversions[chain], compare_bits);
      else begin
        fitting = measured_length(chain);
        if (fitting < 0)
          $display("scan chain %0d: %0d flops, %0d inversions, %0d bits, %0d mismatches, no length fits",
                   chain, length[chain], inversions[chain], compare_bits, missed);
        else
          $display("scan chain %0d: %0d flops, %0d inversions, %0d bits, %0d mismatches, measured length %0d",
                   chain, length[chain], inversions[chain], compare_bits, missed, fitting);
        failures = failures + 1;
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
