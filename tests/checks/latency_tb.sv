// ============================================================================
// latency_tb.sv : ingress beat to SRAM write, every engine and bank
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam real PERIOD_NS       = 1.25;
  localparam real DRIVE_NS        = 0.1;
  localparam int  RESET_CYCLES    = 8;
  localparam int  WATCHDOG_CYCLES = 2000;
  localparam int  ENGINES         = 4;
  localparam int  BANKS           = 2;
  localparam int  ROWS            = 16;

  // ==========================================================================
  // Cluster
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         axi_phase = 1'b0;
  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid  = 1'b0;
  logic         in_ready;
  logic [255:0] in_data   = '0;
  logic         in_last   = 1'b0;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [19:0]  scan_out;

  spgemm_cluster dut (
    .clk           (clk),
    .axi_phase     (axi_phase),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Value SRAM pins
  // ==========================================================================

  logic [ENGINES-1:0][BANKS-1:0]        macro_write;
  logic [ENGINES-1:0][BANKS-1:0][5:0]   macro_address;
  logic [ENGINES-1:0][BANKS-1:0][255:0] macro_data;

  assign macro_write[0][0]   = dut.u_engine0.u_a_values.u_macro.ce_in && dut.u_engine0.u_a_values.u_macro.we_in;
  assign macro_write[0][1]   = dut.u_engine0.u_b_values.u_macro.ce_in && dut.u_engine0.u_b_values.u_macro.we_in;
  assign macro_write[1][0]   = dut.u_engine1.u_a_values.u_macro.ce_in && dut.u_engine1.u_a_values.u_macro.we_in;
  assign macro_write[1][1]   = dut.u_engine1.u_b_values.u_macro.ce_in && dut.u_engine1.u_b_values.u_macro.we_in;
  assign macro_write[2][0]   = dut.u_engine2.u_a_values.u_macro.ce_in && dut.u_engine2.u_a_values.u_macro.we_in;
  assign macro_write[2][1]   = dut.u_engine2.u_b_values.u_macro.ce_in && dut.u_engine2.u_b_values.u_macro.we_in;
  assign macro_write[3][0]   = dut.u_engine3.u_a_values.u_macro.ce_in && dut.u_engine3.u_a_values.u_macro.we_in;
  assign macro_write[3][1]   = dut.u_engine3.u_b_values.u_macro.ce_in && dut.u_engine3.u_b_values.u_macro.we_in;

  assign macro_address[0][0] = dut.u_engine0.u_a_values.u_macro.addr_in;
  assign macro_address[0][1] = dut.u_engine0.u_b_values.u_macro.addr_in;
  assign macro_address[1][0] = dut.u_engine1.u_a_values.u_macro.addr_in;
  assign macro_address[1][1] = dut.u_engine1.u_b_values.u_macro.addr_in;
  assign macro_address[2][0] = dut.u_engine2.u_a_values.u_macro.addr_in;
  assign macro_address[2][1] = dut.u_engine2.u_b_values.u_macro.addr_in;
  assign macro_address[3][0] = dut.u_engine3.u_a_values.u_macro.addr_in;
  assign macro_address[3][1] = dut.u_engine3.u_b_values.u_macro.addr_in;

  assign macro_data[0][0]    = dut.u_engine0.u_a_values.u_macro.wd_in;
  assign macro_data[0][1]    = dut.u_engine0.u_b_values.u_macro.wd_in;
  assign macro_data[1][0]    = dut.u_engine1.u_a_values.u_macro.wd_in;
  assign macro_data[1][1]    = dut.u_engine1.u_b_values.u_macro.wd_in;
  assign macro_data[2][0]    = dut.u_engine2.u_a_values.u_macro.wd_in;
  assign macro_data[2][1]    = dut.u_engine2.u_b_values.u_macro.wd_in;
  assign macro_data[3][0]    = dut.u_engine3.u_a_values.u_macro.wd_in;
  assign macro_data[3][1]    = dut.u_engine3.u_b_values.u_macro.wd_in;

  // ==========================================================================
  // Clock, phase and resets
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    axi_phase  <= #(DRIVE_NS) (edge_count % 2 == 0);
  end

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  // Value beat r of engine e and bank b carries {e, b, r} in its low word,
  // which the write to SRAM row {slot 0, r} must return.
  function automatic logic [255:0] beat_value (int engine, int bank, int row);
    return {224'h5a5a_0000, 8'(engine), 8'(bank), 16'(row)};
  endfunction

  int taken_edge   [ENGINES][BANKS][ROWS];
  int written_edge [ENGINES][BANKS][ROWS];
  int stray_writes = 0;

  initial begin
    foreach (taken_edge[e, b, r]) begin
      taken_edge[e][b][r]   = -1;
      written_edge[e][b][r] = -1;
    end
  end

  // The handshake and the macro pins are sampled at the rising edge, before
  // the edge updates them.
  int sending_engine = 0;
  int sending_bank   = 0;
  int sending_row    = -1;

  always @(posedge clk) begin
    if (in_valid && in_ready && sending_row >= 0)
      taken_edge[sending_engine][sending_bank][sending_row] = edge_count;

    for (int e = 0; e < ENGINES; e++)
      for (int b = 0; b < BANKS; b++)
        if (macro_write[e][b]) begin
          if (macro_address[e][b][5:4] == 2'd0 && macro_data[e][b] == beat_value(e, b, int'(macro_address[e][b][3:0]))
              && written_edge[e][b][macro_address[e][b][3:0]] < 0)
            written_edge[e][b][macro_address[e][b][3:0]] = edge_count;
          else
            stray_writes++;
        end
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  // Drives one beat and waits for the edge that takes it.
  task automatic send_beat (logic [255:0] data, logic last, int row);
    sending_row = row;
    in_valid    = 1'b1;
    in_data     = data;
    in_last     = last;
    do
      @(posedge clk);
    while (!in_ready);
    #(DRIVE_NS);
    in_valid    = 1'b0;
  endtask

  // LOAD_A or LOAD_B into slot 0, every row full
  task automatic send_load (int engine, int bank);
    logic [255:0] header;

    header        = '0;
    header[1:0]   = 2'(bank);
    header[3:2]   = 2'(engine);
    header[5:4]   = 2'd0;
    header[31:16] = 16'hffff;

    sending_engine = engine;
    sending_bank   = bank;
    send_beat(header, 1'b0, -1);
    for (int row = 0; row < ROWS; row++)
      send_beat(beat_value(engine, bank, row), row == ROWS - 1, row);
    sending_row = -1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int bound = 6;

  initial begin : watchdog
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("latency: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    int worst;
    int failures;
    int latency;
    string bank_name;

    void'($value$plusargs("bound=%d", bound));

    #(DRIVE_NS);
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait (in_ready === 1'b1);
    @(posedge clk);
    #(DRIVE_NS);

    for (int e = 0; e < ENGINES; e++)
      for (int b = 0; b < BANKS; b++)
        send_load(e, b);
    repeat (20) @(posedge clk);

    failures = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int b = 0; b < BANKS; b++) begin
        bank_name = b == 0 ? "A" : "B";
        worst     = -1;
        for (int r = 0; r < ROWS; r++) begin
          if (taken_edge[e][b][r] < 0 || written_edge[e][b][r] < 0) begin
            $display("latency engine %0d %s: row %0d taken at edge %0d, never written", e, bank_name, r,
                     taken_edge[e][b][r]);
            worst = 1000;
          end else begin
            latency = written_edge[e][b][r] - taken_edge[e][b][r];
            if (latency > worst)
              worst = latency;
          end
        end
        if (worst < 1000)
          $display("latency engine %0d %s: %0d edges", e, bank_name, worst);
        if (worst > bound)
          failures++;
      end

    if (stray_writes > 0) begin
      $display("latency: %0d value SRAM writes match no beat", stray_writes);
      failures++;
    end

    $display("latency bound %0d edges", bound);
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
