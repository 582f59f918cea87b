// ============================================================================
// spgemm_cluster.sv : cluster top with four engines
// ============================================================================

module spgemm_cluster (
  input  logic         clk,
  input  logic         axi_phase,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int          ENGINES        = 4;
  localparam int          LANES          = 4;
  localparam int          QUEUE_ENTRIES  = 4;

  // Credit round trip in clk edges, from the edge that raises res_credit:
  //   1  engine pin register takes the credit
  //   2  drain reads the accumulator regfiles
  //   3  merge holds the drain word
  //   4  engine output register holds the beat
  //   5  collector writes the beat into the FIFO
  //   6  beat moves to the egress port register and frees its entry
  //   7  credit decision sees the free entry and may raise res_credit again
  // One beat a cycle while out_ready is high needs one entry per edge.
  localparam int          FIFO_DEPTH     = 7;

  localparam logic [31:0] CONFIG_VALUE   = {8'd0, 8'(FIFO_DEPTH), 8'(QUEUE_ENTRIES), 4'(LANES), 4'(ENGINES)};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic phase;
  logic axi_clk;
  logic core_rst_n;
  logic axi_reset_n;

  spgemm_clock_divider u_clock_divider (
    .clk       (clk),
    .axi_phase (axi_phase),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .phase     (phase),
    .axi_clk   (axi_clk)
  );

  spgemm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  spgemm_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  logic [3:0]         decode_valid;
  logic [1:0]         decode_op;
  logic [5:0]         decode_addr;
  logic               decode_full;
  logic [255:0]       decode_data;
  logic [3:0][7:0]    spine_status;
  logic [3:0]         retire;
  logic [3:0]         tile_waiting;
  logic [31:0]        slot_a_state;
  logic [31:0]        slot_b_state;
  logic [31:0]        dispatch_state;
  logic [3:0]         error_event;
  logic               packet_taken;

  for (genvar e = 0; e < ENGINES; e++) begin : g_status
    assign retire[e]       = spine_status[e][1];
    assign tile_waiting[e] = spine_status[e][5];
  end

  spgemm_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .retire         (retire),
    .decode_valid   (decode_valid),
    .decode_op      (decode_op),
    .decode_addr    (decode_addr),
    .decode_full    (decode_full),
    .decode_data    (decode_data),
    .slot_a_state   (slot_a_state),
    .slot_b_state   (slot_b_state),
    .dispatch_state (dispatch_state),
    .error_event    (error_event),
    .packet_event   (packet_taken)
  );

  // ==========================================================================
  // Spine and engines
  // ==========================================================================

  logic [3:0]         engine_rst_n;
  logic [3:0]         wr_valid;
  logic [3:0][1:0]    wr_op;
  logic [3:0][5:0]    wr_addr;
  logic [3:0]         wr_full;
  logic [3:0][255:0]  wr_data;
  logic [3:0]         res_credit;
  logic [3:0]         res_valid;
  logic [3:0]         res_last;
  logic [3:0][255:0]  res_data;
  logic [3:0][7:0]    status;

  spgemm_spine u_spine0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid[0]),
    .decode_op     (decode_op),
    .decode_addr   (decode_addr),
    .decode_full   (decode_full),
    .decode_data   (decode_data),
    .engine_rst_n  (engine_rst_n[0]),
    .wr_valid      (wr_valid[0]),
    .wr_op         (wr_op[0]),
    .wr_addr       (wr_addr[0]),
    .wr_full       (wr_full[0]),
    .wr_data       (wr_data[0]),
    .engine_status (status[0]),
    .status        (spine_status[0])
  );

  spgemm_spine u_spine1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid[1]),
    .decode_op     (decode_op),
    .decode_addr   (decode_addr),
    .decode_full   (decode_full),
    .decode_data   (decode_data),
    .engine_rst_n  (engine_rst_n[1]),
    .wr_valid      (wr_valid[1]),
    .wr_op         (wr_op[1]),
    .wr_addr       (wr_addr[1]),
    .wr_full       (wr_full[1]),
    .wr_data       (wr_data[1]),
    .engine_status (status[1]),
    .status        (spine_status[1])
  );

  spgemm_spine u_spine2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid[2]),
    .decode_op     (decode_op),
    .decode_addr   (decode_addr),
    .decode_full   (decode_full),
    .decode_data   (decode_data),
    .engine_rst_n  (engine_rst_n[2]),
    .wr_valid      (wr_valid[2]),
    .wr_op         (wr_op[2]),
    .wr_addr       (wr_addr[2]),
    .wr_full       (wr_full[2]),
    .wr_data       (wr_data[2]),
    .engine_status (status[2]),
    .status        (spine_status[2])
  );

  spgemm_spine u_spine3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid[3]),
    .decode_op     (decode_op),
    .decode_addr   (decode_addr),
    .decode_full   (decode_full),
    .decode_data   (decode_data),
    .engine_rst_n  (engine_rst_n[3]),
    .wr_valid      (wr_valid[3]),
    .wr_op         (wr_op[3]),
    .wr_addr       (wr_addr[3]),
    .wr_full       (wr_full[3]),
    .wr_data       (wr_data[3]),
    .engine_status (status[3]),
    .status        (spine_status[3])
  );

  spgemm_engine u_engine0 (
    .clk        (clk),
    .rst_n      (engine_rst_n[0]),
    .wr_valid   (wr_valid[0]),
    .wr_op      (wr_op[0]),
    .wr_addr    (wr_addr[0]),
    .wr_full    (wr_full[0]),
    .wr_data    (wr_data[0]),
    .res_credit (res_credit[0]),
    .res_valid  (res_valid[0]),
    .res_last   (res_last[0]),
    .res_data   (res_data[0]),
    .status     (status[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  spgemm_engine u_engine1 (
    .clk        (clk),
    .rst_n      (engine_rst_n[1]),
    .wr_valid   (wr_valid[1]),
    .wr_op      (wr_op[1]),
    .wr_addr    (wr_addr[1]),
    .wr_full    (wr_full[1]),
    .wr_data    (wr_data[1]),
    .res_credit (res_credit[1]),
    .res_valid  (res_valid[1]),
    .res_last   (res_last[1]),
    .res_data   (res_data[1]),
    .status     (status[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  spgemm_engine u_engine2 (
    .clk        (clk),
    .rst_n      (engine_rst_n[2]),
    .wr_valid   (wr_valid[2]),
    .wr_op      (wr_op[2]),
    .wr_addr    (wr_addr[2]),
    .wr_full    (wr_full[2]),
    .wr_data    (wr_data[2]),
    .res_credit (res_credit[2]),
    .res_valid  (res_valid[2]),
    .res_last   (res_last[2]),
    .res_data   (res_data[2]),
    .status     (status[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  spgemm_engine u_engine3 (
    .clk        (clk),
    .rst_n      (engine_rst_n[3]),
    .wr_valid   (wr_valid[3]),
    .wr_op      (wr_op[3]),
    .wr_addr    (wr_addr[3]),
    .wr_full    (wr_full[3]),
    .wr_data    (wr_data[3]),
    .res_credit (res_credit[3]),
    .res_valid  (res_valid[3]),
    .res_last   (res_last[3]),
    .res_data   (res_data[3]),
    .status     (status[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  // The cluster's own chains 0 to 3 are stitched after placement.
  assign scan_out[3:0] = '0;

  // ==========================================================================
  // Collector and egress
  // ==========================================================================

  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         pop;
  logic         packet_sent;

  spgemm_collector #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tile_waiting (tile_waiting),
    .res_credit   (res_credit),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .pop          (pop)
  );

  spgemm_egress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_egress_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (push_data),
    .push_last   (push_last),
    .pop         (pop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .packet_sent (packet_sent)
  );

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  logic        control_clear;
  logic [31:0] errors;
  logic [31:0] packets;

  spgemm_event_counters u_event_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (control_clear),
    .error_event  (error_event),
    .packet_taken (packet_taken),
    .packet_sent  (packet_sent),
    .errors       (errors),
    .packets      (packets)
  );

  spgemm_axi_regs #(
    .CONFIG_VALUE (CONFIG_VALUE)
  ) u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_reset_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .engine_status  (spine_status),
    .slot_a_state   (slot_a_state),
    .slot_b_state   (slot_b_state),
    .dispatch_state (dispatch_state),
    .errors         (errors),
    .packets        (packets),
    .control_clear  (control_clear)
  );

endmodule
