// ============================================================================
// tb_drain_arming.sv : drain credit check, armed and disarmed
// ============================================================================

module tb_drain_arming;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic            clk;
  logic            reset_n;
  logic            res_credit;
  logic            res_valid;
  logic            res_last;
  logic [255:0]    res_data;
  logic            tile_free;
  logic            free_tile;
  logic            drain_read;
  logic [5:0]      drain_address;
  logic            tile_waiting;
  logic            draining;
  logic            drain_busy;

  spgemm_drain u_drain (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .res_credit    (res_credit),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .tile_close    (1'b0),
    .close_tile    (1'b0),
    .close_tag     (16'd0),
    .tile_written  (1'b0),
    .written_tile  (1'b0),
    .tile_free     (tile_free),
    .free_tile     (free_tile),
    .drain_read    (drain_read),
    .drain_address (drain_address),
    .drain_data    ('0),
    .tile_waiting  (tile_waiting),
    .draining      (draining),
    .drain_busy    (drain_busy)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ==========================================================================
  // Modes
  // ==========================================================================

  // early_credit  reset_n as the engine's pin register shows it before the
  //               cluster's reset arrives (one low edge, then two high ones
  //               from the top's copy) with a credit from the collector's
  //               unreset flop, then a reset of eight edges and an idle drain
  // credit        a reset of eight edges, then a credit with no tile ready,
  //               which must stop the run
  string mode;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "early_credit";

    res_credit = 1'b0;
    reset_n    = 1'b0;

    if (mode == "early_credit") begin
      @(negedge clk);
      reset_n    = 1'b1;
      res_credit = 1'b1;
      repeat (2) @(negedge clk);
      reset_n    = 1'b0;
      res_credit = 1'b0;
    end

    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    if (mode == "credit") begin
      res_credit = 1'b1;
      @(negedge clk);
      res_credit = 1'b0;
    end

    repeat (4) @(negedge clk);
    $display("%s: drain idle, %0d tiles waiting", mode, tile_waiting);
    $display("BENCH PASS");
    $finish;
  end

endmodule
