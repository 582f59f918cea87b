// ============================================================================
// reset_xcheck_tb.v : unknown state at power-up, cleared by both resets
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real    PERIOD_NS     = 1.25;
  localparam real    DRIVE_NS      = 0.1;
  localparam integer RESET_CYCLES  = 8;
  localparam integer CHECK_CYCLES  = 64;

  // ==========================================================================
  // Cluster
  // ==========================================================================

  // Every flop and memory starts unknown, as Icarus does. Data inputs are
  // unknown while their valid is low, so a control flop that reads them
  // unqualified shows up.
  reg          clk           = 1'b0;
  reg          axi_phase     = 1'b0;
  reg          rst_n;
  reg          axi_rst_n;
  reg          in_valid      = 1'b0;
  reg  [255:0] in_data       = {256{1'bx}};
  reg          in_last       = 1'bx;
  reg          out_ready     = 1'b1;
  reg          s_axi_awvalid = 1'b0;
  reg  [11:0]  s_axi_awaddr  = {12{1'bx}};
  reg  [2:0]   s_axi_awprot  = {3{1'bx}};
  reg          s_axi_wvalid  = 1'b0;
  reg  [31:0]  s_axi_wdata   = {32{1'bx}};
  reg  [3:0]   s_axi_wstrb   = {4{1'bx}};
  reg          s_axi_bready  = 1'b1;
  reg          s_axi_arvalid = 1'b0;
  reg  [11:0]  s_axi_araddr  = {12{1'bx}};
  reg  [2:0]   s_axi_arprot  = {3{1'bx}};
  reg          s_axi_rready  = 1'b1;
  reg          scan_en       = 1'b0;
  reg          test_mode     = 1'b0;
  reg  [19:0]  scan_in       = 20'd0;

  wire         in_ready;
  wire         out_valid;
  wire [255:0] out_data;
  wire         out_last;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [19:0]  scan_out;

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
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock, phase and resets
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // axi_phase is high after every second rising edge of clk, the fabric's
  // rising edges
  integer edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    axi_phase  <= #(DRIVE_NS) (edge_count % 2 == 0);
  end

  // Both resets go low together before the first edge and stay low for
  // exactly their minimum length.
  initial begin
    #(DRIVE_NS);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD_NS);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam integer OUTPUTS = 12;

  reg  [8*16-1:0] output_name [0:OUTPUTS-1];
  wire [31:0]     output_value [0:OUTPUTS-1];
  integer         output_width [0:OUTPUTS-1];
  integer         first_unknown [0:OUTPUTS-1];
  integer         unknown_width [0:OUTPUTS-1];

  assign output_value[0]  = in_ready;
  assign output_value[1]  = out_valid;
  assign output_value[2]  = s_axi_awready;
  assign output_value[3]  = s_axi_wready;
  assign output_value[4]  = s_axi_bvalid;
  assign output_value[5]  = s_axi_arready;
  assign output_value[6]  = s_axi_rvalid;
  assign output_value[7]  = scan_out;
  assign output_value[8]  = dut.status[7:0];
  assign output_value[9]  = dut.status[15:8];
  assign output_value[10] = dut.status[23:16];
  assign output_value[11] = dut.status[31:24];

  integer index;
  integer cycle;
  integer failures;

  function integer unknown_count (input [255:0] value, input integer width);
    integer b;
    begin
      unknown_count = 0;
      for (b = 0; b < width; b = b + 1)
        if (value[b] === 1'bx || value[b] === 1'bz)
          unknown_count = unknown_count + 1;
    end
  endfunction

  task report_payload (input [8*16-1:0] name, input [255:0] value, input integer width);
    $display("reset xcheck %0s: payload, not judged, %0d of %0d bits unknown", name, unknown_count(value, width), width);
  endtask

  initial begin
    output_name[0]  = "in_ready";        output_width[0]  = 1;
    output_name[1]  = "out_valid";       output_width[1]  = 1;
    output_name[2]  = "s_axi_awready";   output_width[2]  = 1;
    output_name[3]  = "s_axi_wready";    output_width[3]  = 1;
    output_name[4]  = "s_axi_bvalid";    output_width[4]  = 1;
    output_name[5]  = "s_axi_arready";   output_width[5]  = 1;
    output_name[6]  = "s_axi_rvalid";    output_width[6]  = 1;
    output_name[7]  = "scan_out";        output_width[7]  = 20;
    output_name[8]  = "engine 0 status"; output_width[8]  = 8;
    output_name[9]  = "engine 1 status"; output_width[9]  = 8;
    output_name[10] = "engine 2 status"; output_width[10] = 8;
    output_name[11] = "engine 3 status"; output_width[11] = 8;

    for (index = 0; index < OUTPUTS; index = index + 1)
      first_unknown[index] = -1;

    // Sample in the middle of each clk cycle from the edge at which the
    // resets rise, through CHECK_CYCLES cycles.
    wait (rst_n === 1'b1 && axi_rst_n === 1'b1);
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (first_unknown[index] < 0 && unknown_count(output_value[index], output_width[index]) > 0) begin
          first_unknown[index] = cycle;
          unknown_width[index] = unknown_count(output_value[index], output_width[index]);
        end
    end

    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (first_unknown[index] < 0)
        $display("reset xcheck %0s: known for %0d cycles after reset", output_name[index], CHECK_CYCLES);
      else begin
        $display("reset xcheck %0s: unknown from cycle %0d after reset, %0d of %0d bits", output_name[index],
                 first_unknown[index], unknown_width[index], output_width[index]);
        failures = failures + 1;
      end
    end

    // The egress beat and the AXI responses are payloads that out_valid,
    // s_axi_bvalid and s_axi_rvalid qualify. Their registers have no reset,
    // so they stay unknown until the first transfer writes them.
    report_payload("out_last", out_last, 1);
    report_payload("out_data", out_data, 256);
    report_payload("s_axi_bresp", s_axi_bresp, 2);
    report_payload("s_axi_rresp", s_axi_rresp, 2);
    report_payload("s_axi_rdata", s_axi_rdata, 32);

    if (failures == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
