// ============================================================================
// scan_engine_stub.v : engine black box for the cluster shift bench
// ============================================================================

// Each engine chain is a plain wire here, so the cluster bench sees the
// top's routing of chains 4 to 19 with no flop. The engine's own chains are
// shifted in the engine-level bench.
module spgemm_engine (
  input          clk,
  input          rst_n,
  input          wr_valid,
  input  [1:0]   wr_op,
  input  [5:0]   wr_addr,
  input          wr_full,
  input  [255:0] wr_data,
  input          res_credit,
  output         res_valid,
  output         res_last,
  output [255:0] res_data,
  output [7:0]   status,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  assign res_valid = 1'bx;
  assign res_last  = 1'bx;
  assign res_data  = {256{1'bx}};
  assign status    = {8{1'bx}};
  assign scan_out  = scan_in;

endmodule
