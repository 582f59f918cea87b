// ============================================================================
// cluster_smoke_tb.sv : smoke bench of the cluster top
// ============================================================================

`timescale 1ns/1ps

module cluster_smoke_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         axi_phase = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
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
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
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
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
  localparam logic [11:0] ADDRESS_SLOT_A   = 12'h00c;
  localparam logic [11:0] ADDRESS_SLOT_B   = 12'h010;
  localparam logic [11:0] ADDRESS_DISPATCH = 12'h014;
  localparam logic [11:0] ADDRESS_ERRORS   = 12'h018;
  localparam logic [11:0] ADDRESS_PACKETS  = 12'h01c;
  localparam logic [11:0] ADDRESS_CONTROL  = 12'h020;
  localparam logic [11:0] ADDRESS_SCRATCH  = 12'h024;

  localparam int          WATCHDOG_CYCLES  = 200000;

  real period_ns    = 1.25;
  int  cycle        = 0;
  int  errors       = 0;
  int  stall_cycles = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
  end

  always #(period_ns / 2.0) clk = ~clk;

  // The fabric clock rises at every second clk edge, and axi_phase is driven
  // high at those edges.
  always @(posedge clk) begin
    fabric_clk <= ~fabric_clk;
    axi_phase  <= ~fabric_clk;
    cycle      <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic check(input logic [31:0] found, input logic [31:0] wanted, input string what);
    if (found !== wanted) begin
      fail($sformatf("%s: found %h wanted %h", what, found, wanted));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  // Beats are driven at the falling edge and taken at the next rising edge
  // when in_ready is seen high.
  task automatic send_beat(input logic [255:0] data, input logic last);
    if (clk) begin
      @(negedge clk);
    end

    in_valid = 1'b1;
    in_data  = data;
    in_last  = last;

    while (!in_ready) begin
      @(negedge clk);
      stall_cycles++;
    end

    @(negedge clk);
    in_valid = 1'b0;
  endtask

  function automatic logic [255:0] load_header(input int opcode, input int engine, input int slot,
                                               input logic [15:0] full);
    logic [255:0] header;

    header        = '0;
    header[1:0]   = 2'(opcode);
    header[3:2]   = 2'(engine);
    header[5:4]   = 2'(slot);
    header[31:16] = full;
    return header;
  endfunction

  function automatic logic [255:0] compute_header(input int engine, input int slot_a, input int slot_b,
                                                  input logic first, input logic last,
                                                  input logic release_a, input logic release_b,
                                                  input logic [15:0] tag);
    logic [255:0] header;

    header        = '0;
    header[1:0]   = 2'd2;
    header[3:2]   = 2'(engine);
    header[5:4]   = 2'(slot_a);
    header[7:6]   = 2'(slot_b);
    header[8]     = first;
    header[9]     = last;
    header[10]    = release_a;
    header[11]    = release_b;
    header[31:16] = tag;
    return header;
  endfunction

  // Row or column r holds one nonzero at index r: 1.0 in A, 2.0 in B.
  function automatic logic [255:0] value_beat(input int opcode, input int r);
    logic [255:0] beat;

    beat            = '0;
    beat[15:0]      = opcode == 0 ? 16'h3f80 : 16'h4000;
    beat[255:240]   = 16'(1 << r);
    return beat;
  endfunction

  task automatic send_load(input int opcode, input int engine, input int slot);
    send_beat(load_header(opcode, engine, slot, 16'h0000), 1'b0);

    for (int r = 0; r < 16; r++) begin
      send_beat(value_beat(opcode, r), r == 15);
    end
  endtask

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  ready_mode_t   ready_mode     = READY_ALWAYS;
  logic [15:0]   expected_tag[4][$];
  logic [31:0]   expected_value[4][$];
  logic [31:0]   diagonal_value = '0;
  int            packets_seen   = 0;
  int            packet_beat    = 0;
  int            packet_engine  = 0;
  int            packet_start   = 0;
  bit            packet_free    = 1'b0;
  int            full_rate      = 0;
  logic          held_valid     = 1'b0;
  logic [256:0]  held_beat      = '0;

  // The monitor runs at the falling edge: out_ready is set first, and a
  // beat seen with valid and ready then transfers at the next rising edge.
  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: out_ready = ($urandom % 3) != 0;
      default:      out_ready = 1'b0;
    endcase

    if (held_valid && (!out_valid || {out_last, out_data} !== held_beat) && rst_n) begin
      fail("egress beat changed while out_ready was low");
    end

    held_valid = out_valid && !out_ready;
    held_beat  = {out_last, out_data};

    if (ready_mode != READY_ALWAYS) begin
      packet_free = 1'b0;
    end

    if (out_valid && out_ready) begin
      if (packet_beat == 0) begin
        packet_engine = int'(out_data[17:16]);
        packet_start  = cycle;
        packet_free   = ready_mode == READY_ALWAYS;

        if (out_data[255:18] !== '0) begin
          fail("header bits 255:18 not zero");
        end

        if (expected_tag[packet_engine].size() == 0) begin
          fail($sformatf("unexpected packet from engine %0d", packet_engine));
        end else begin
          check(32'(out_data[15:0]), 32'(expected_tag[packet_engine].pop_front()), "packet tag");
          diagonal_value = expected_value[packet_engine].pop_front();
        end
      end else begin
        for (int j = 0; j < 8; j++) begin
          check(out_data[32*j +: 32],
                (packet_beat - 1) / 2 == 8 * ((packet_beat - 1) % 2) + j ? diagonal_value : 32'h0,
                $sformatf("engine %0d beat %0d column %0d", packet_engine, packet_beat, j));
        end
      end

      check(32'(out_last), 32'(packet_beat == 32), "out_last");

      // With out_ready always high a packet streams at one beat a cycle.
      if (packet_beat == 32 && packet_free) begin
        check(32'(cycle - packet_start), 32'd32, "packet length in cycles with out_ready high");
        full_rate++;
      end

      if (packet_beat == 32) begin
        packet_beat = 0;
        packets_seen++;
      end else begin
        packet_beat++;
      end
    end
  end

  task automatic wait_packets(input int count);
    int limit;

    limit = cycle + 20000;

    while (packets_seen < count && cycle < limit) begin
      @(negedge clk);
    end

    check(32'(packets_seen), 32'(count), "packets received");
  endtask

  // ==========================================================================
  // AXI driver
  // ==========================================================================

  // Inputs are driven and outputs sampled shortly after each fabric edge.
  task automatic axi_tick();
    @(posedge fabric_clk);
    #(period_ns / 4.0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;

    while (!s_axi_arready) begin
      axi_tick();
    end

    axi_tick();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;

    while (!s_axi_rvalid) begin
      axi_tick();
    end

    data     = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit data_first, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_accepted;
    bit data_accepted;

    axi_tick();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = !data_first;
    s_axi_wvalid  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;

    while (!address_done || !data_done) begin
      address_accepted = s_axi_awvalid && s_axi_awready;
      data_accepted    = s_axi_wvalid && s_axi_wready;
      axi_tick();

      if (address_accepted) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
      end

      if (data_accepted) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end

      if (data_done && !address_done) begin
        s_axi_awvalid = 1'b1;
      end
    end

    s_axi_bready = 1'b1;

    while (!s_axi_bvalid) begin
      axi_tick();
    end

    response = s_axi_bresp;
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response,
                            input string what);
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(address, data, response);
    check(data, wanted, what);
    check(32'(response), 32'(wanted_response), {what, " response"});
  endtask

  // ==========================================================================
  // Probes
  // ==========================================================================

  int clear_cycles = 0;
  int retire_cycle[4];

  always @(posedge clk) begin
    if (dut.control_clear) begin
      clear_cycles <= clear_cycles + 1;
    end

    for (int e = 0; e < 4; e++) begin
      if (dut.retire[e]) begin
        retire_cycle[e] = cycle;
      end
    end
  end

  // A value beat for engine 0 A taken at edge 0 is in the spine register
  // from edge 2, so the engine's pin register takes it at edge 3. The SRAM
  // write must follow within the bound of 6.
  int spine_take_cycle[$];
  int write_take_cycle[$];
  int latency_checked = 0;
  int write_edge      = -1;

  always @(posedge clk) begin
    if (dut.u_dispatcher.value_taken && dut.u_dispatcher.load_engine == 2'd0 && !dut.u_dispatcher.load_bank) begin
      spine_take_cycle.push_back(cycle);
      write_take_cycle.push_back(cycle);
    end

    if (dut.wr_valid[0] && dut.wr_op[0] == 2'd0) begin
      if (spine_take_cycle.size() == 0) begin
        fail("engine 0 A beat on the spine without a value beat");
      end else begin
        check(32'(cycle - spine_take_cycle.pop_front()), 32'd3, "value beat to engine pin register edges");
        latency_checked++;
      end
    end

    if (dut.u_engine0.u_a_values.enable && dut.u_engine0.u_a_values.write && write_take_cycle.size() != 0) begin
      if (write_edge < 0) begin
        write_edge = cycle - write_take_cycle[0];
        $display("value beat written into u_a_values at edge %0d", write_edge);
      end

      if (cycle - write_take_cycle.pop_front() > 6) begin
        fail("value beat written later than edge 6");
      end
    end
  end

  // handshakes gated by reset
  always @(negedge clk) begin
    if (!dut.core_rst_n && (in_ready || out_valid)) begin
      fail("core handshake output high in reset");
    end

    if (!dut.axi_reset_n && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
      fail("AXI handshake output high in reset");
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic reset_both();
    int released;
    int engines_up;
    int ready_up;

    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(10);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    released  = cycle;
    engines_up = -1;
    ready_up   = -1;

    while (!in_ready && cycle < released + 20) begin
      @(negedge clk);

      if (engines_up < 0 && dut.engine_rst_n == 4'hf) begin
        engines_up = cycle;
      end
    end

    ready_up = cycle;
    check(32'(ready_up - released), 32'd4, "in_ready rise after rst_n");
    check(32'(ready_up - engines_up), 32'd1, "in_ready after engine reset copy");
  endtask

  task automatic test_packets();
    logic [31:0] data;
    logic [1:0]  response;

    // a LOAD header in the first ready cycle
    for (int e = 0; e < 4; e++) begin
      send_load(0, e, 0);
      send_load(1, e, 0);
      expected_tag[e].push_back(16'h1230 + 16'(e));
      expected_value[e].push_back(32'h4000_0000);
      send_beat(compute_header(e, 0, 0, 1'b1, 1'b1, 1'b1, 1'b1, 16'h1230 + 16'(e)), 1'b1);
    end

    check(32'(stall_cycles), 32'd0, "ingress stall cycles without a stall condition");
    wait_packets(4);
    read_check(ADDRESS_PACKETS, 32'h0004_000c, 2'b00, "PACKETS after four tiles");
    read_check(ADDRESS_SLOT_A, 32'h0, 2'b00, "SLOT_A after releases");
    axi_read(ADDRESS_STATUS, data, response);

    for (int e = 0; e < 4; e++) begin
      check(32'(data[8*e+6 +: 2]), 32'd0, "ENGINE_STATUS spare bits");
    end
  endtask

  task automatic test_malformed();
    logic [255:0] beat;

    // opcode
    beat      = '0;
    beat[1:0] = 2'd3;
    send_beat(beat, 1'b0);
    send_beat('0, 1'b1);

    // length: LOAD header with in_last, early in_last, sixteenth beat without it
    send_beat(load_header(0, 1, 2, 16'h0), 1'b1);
    send_beat(load_header(0, 1, 2, 16'h0), 1'b0);
    send_beat(value_beat(0, 0), 1'b0);
    send_beat(value_beat(0, 1), 1'b1);
    send_beat(load_header(1, 1, 2, 16'h0), 1'b0);

    for (int r = 0; r < 18; r++) begin
      send_beat(value_beat(1, r % 16), r == 17);
    end

    read_check(ADDRESS_SLOT_A, 32'h0, 2'b00, "SLOT_A after short LOAD");

    // slot: LOAD into a Loaded slot, COMPUTE on an Empty slot
    send_load(0, 1, 1);
    send_load(1, 1, 1);
    send_beat(load_header(0, 1, 1, 16'h0), 1'b0);
    send_beat(value_beat(0, 0), 1'b1);
    send_beat(compute_header(1, 3, 1, 1'b1, 1'b1, 1'b0, 1'b0, 16'hdead), 1'b1);

    // sequence: First clear with no tile open, First set with one open
    send_beat(compute_header(1, 1, 1, 1'b0, 1'b1, 1'b0, 1'b0, 16'hdead), 1'b1);
    send_beat(compute_header(1, 1, 1, 1'b1, 1'b0, 1'b0, 1'b0, 16'h0101), 1'b1);
    send_beat(compute_header(1, 1, 1, 1'b1, 1'b1, 1'b0, 1'b0, 16'hdead), 1'b1);
    expected_tag[1].push_back(16'h0102);
    expected_value[1].push_back(32'h4080_0000);
    send_beat(compute_header(1, 1, 1, 1'b0, 1'b1, 1'b1, 1'b1, 16'h0102), 1'b1);

    wait_packets(5);
    read_check(ADDRESS_ERRORS, 32'h0202_0301, 2'b00, "ERRORS");
    read_check(ADDRESS_PACKETS, 32'h0005_0010, 2'b00, "PACKETS after malformed");
  endtask

  task automatic test_stalls();
    int          header_cycle;
    logic [31:0] data;
    logic [1:0]  response;

    // LOAD into a Release-pending slot
    send_load(0, 2, 1);
    send_load(1, 2, 1);
    expected_tag[2].push_back(16'h0201);
    expected_value[2].push_back(32'h4000_0000);
    send_beat(compute_header(2, 1, 1, 1'b1, 1'b1, 1'b1, 1'b0, 16'h0201), 1'b1);
    retire_cycle[2] = -1;
    send_beat(load_header(0, 2, 1, 16'h0), 1'b0);
    header_cycle = cycle;

    if (in_ready) begin
      fail("in_ready high in the cycle after a LOAD header for a Release-pending slot");
    end

    axi_read(ADDRESS_DISPATCH, data, response);
    check(32'(data[21]), 32'd1, "DISPATCH waiting for a slot");
    check(32'(data[20]), 32'd0, "DISPATCH in_ready");

    while (!in_ready) begin
      @(negedge clk);
    end

    if (retire_cycle[2] < header_cycle || cycle - retire_cycle[2] < 2) begin
      fail($sformatf("slot stall ended at cycle %0d, retire at %0d", cycle, retire_cycle[2]));
    end

    for (int r = 0; r < 16; r++) begin
      send_beat(value_beat(0, r), r == 15);
    end

    read_check(ADDRESS_SLOT_A, 32'h0004_0000, 2'b00, "SLOT_A reloaded");

    // COMPUTE with no free command entry
    for (int i = 0; i < 5; i++) begin
      expected_tag[2].push_back(16'h0210 + 16'(i));
      expected_value[2].push_back(32'h4000_0000);
      send_beat(compute_header(2, 1, 1, 1'b1, 1'b1, i == 4, i == 4, 16'h0210 + 16'(i)), 1'b1);

      if (i == 4 && in_ready) begin
        fail("in_ready high in the cycle after a COMPUTE with no free entry");
      end
    end

    axi_read(ADDRESS_DISPATCH, data, response);
    check(32'(data[22]), 32'd1, "DISPATCH waiting for a command entry");
    check(32'(data[10:8]), 32'd0, "DISPATCH free entries of engine 2");

    while (!in_ready) begin
      @(negedge clk);
    end

    wait_packets(11);
    read_check(ADDRESS_SLOT_A, 32'h0, 2'b00, "SLOT_A after stall tests");
    read_check(ADDRESS_SLOT_B, 32'h0, 2'b00, "SLOT_B after stall tests");
  endtask

  task automatic test_backpressure();
    int packets_before;

    ready_mode = READY_LOW;

    for (int e = 0; e < 4; e++) begin
      send_load(0, e, 2);
      send_load(1, e, 2);
      expected_tag[e].push_back(16'h0300 + 16'(e));
      expected_value[e].push_back(32'h4000_0000);
      send_beat(compute_header(e, 2, 2, 1'b1, 1'b1, 1'b1, 1'b1, 16'h0300 + 16'(e)), 1'b1);
    end

    packets_before = packets_seen;
    wait_cycles(600);
    check(32'(packets_seen), 32'(packets_before), "no packet while out_ready low");

    if (!out_valid) begin
      fail("out_valid low under backpressure");
    end

    ready_mode = READY_RANDOM;
    wait_packets(packets_before + 4);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_registers();
    logic [1:0] response;
    int         clears_before;

    read_check(ADDRESS_ID, 32'h5350_4731, 2'b00, "ID");
    read_check(ADDRESS_CONFIG, 32'h0007_0444, 2'b00, "CONFIG");
    read_check(ADDRESS_STATUS, 32'h0, 2'b00, "ENGINE_STATUS idle");
    read_check(ADDRESS_SLOT_A, 32'h0, 2'b00, "SLOT_A");
    read_check(ADDRESS_SLOT_B, 32'h0, 2'b00, "SLOT_B");
    read_check(ADDRESS_DISPATCH, 32'h0010_4444, 2'b00, "DISPATCH idle");
    read_check(ADDRESS_ERRORS, 32'h0202_0301, 2'b00, "ERRORS");
    read_check(ADDRESS_PACKETS, 32'h000f_0025, 2'b00, "PACKETS");
    read_check(ADDRESS_CONTROL, 32'h0, 2'b00, "CONTROL");
    read_check(ADDRESS_SCRATCH, 32'h0, 2'b00, "SCRATCH after reset");
    read_check(12'h028, 32'h0, 2'b10, "unlisted 0x028");
    read_check(12'hffc, 32'h0, 2'b10, "unlisted 0xffc");

    axi_write(ADDRESS_SCRATCH, 32'h1122_3344, 4'hf, 1'b0, response);
    check(32'(response), 32'd0, "SCRATCH write response");
    axi_write(ADDRESS_SCRATCH, 32'haabb_ccdd, 4'h5, 1'b1, response);
    read_check(ADDRESS_SCRATCH, 32'h11bb_33dd, 2'b00, "SCRATCH byte strobes, data first");
    axi_write(ADDRESS_ID, 32'h0, 4'hf, 1'b0, response);
    check(32'(response), 32'd0, "read-only write response");
    read_check(ADDRESS_ID, 32'h5350_4731, 2'b00, "ID after write");
    axi_write(12'h040, 32'h0, 4'hf, 1'b0, response);
    check(32'(response), 32'd2, "unlisted write response");

    // CONTROL strobe
    clears_before = clear_cycles;
    axi_write(ADDRESS_CONTROL, 32'h1, 4'he, 1'b0, response);
    wait_cycles(4);
    check(32'(clear_cycles - clears_before), 32'd0, "CONTROL without wstrb[0]");
    read_check(ADDRESS_ERRORS, 32'h0202_0301, 2'b00, "ERRORS kept");

    for (int order = 0; order < 2; order++) begin
      clears_before = clear_cycles;
      axi_write(ADDRESS_CONTROL, 32'h1, 4'h1, order == 1, response);
      wait_cycles(4);
      check(32'(clear_cycles - clears_before), 32'd1, "CONTROL strobe length");
    end

    read_check(ADDRESS_ERRORS, 32'h0, 2'b00, "ERRORS cleared");
    read_check(ADDRESS_PACKETS, 32'h0, 2'b00, "PACKETS cleared");

    // error count saturation
    for (int i = 0; i < 260; i++) begin
      send_beat(256'(2'd3), 1'b1);
    end

    read_check(ADDRESS_ERRORS, 32'h0000_00ff, 2'b00, "ERRORS saturated");
    axi_write(ADDRESS_CONTROL, 32'h1, 4'h1, 1'b0, response);
    read_check(ADDRESS_ERRORS, 32'h0, 2'b00, "ERRORS cleared after saturation");
  endtask

  task automatic test_core_reset();
    logic [1:0] response;
    int         packets_before;
    int         limit;

    // a packet held at the egress port, abandoned by the reset
    ready_mode = READY_LOW;
    send_load(0, 3, 3);
    send_load(1, 3, 3);
    send_beat(compute_header(3, 3, 3, 1'b1, 1'b1, 1'b1, 1'b1, 16'h03ff), 1'b1);
    limit = cycle + 5000;

    while (!out_valid && cycle < limit) begin
      @(negedge clk);
    end

    send_beat(256'(2'd3), 1'b1);
    axi_write(ADDRESS_SCRATCH, 32'hcafe_f00d, 4'hf, 1'b0, response);
    send_load(0, 3, 2);
    send_beat(load_header(1, 3, 2, 16'h0), 1'b0);
    send_beat(value_beat(1, 0), 1'b0);
    check(32'(in_ready && out_valid), 32'd1, "handshake outputs high before core reset");
    rst_n = 1'b0;
    #(period_ns / 20.0);
    check(32'(in_ready || out_valid), 32'd0, "handshake outputs at core reset assertion");
    ready_mode = READY_ALWAYS;
    wait_cycles(2);
    read_check(ADDRESS_ERRORS, 32'h0, 2'b00, "ERRORS in core reset");
    read_check(ADDRESS_SLOT_A, 32'h0, 2'b00, "SLOT_A in core reset");
    read_check(ADDRESS_SCRATCH, 32'hcafe_f00d, 2'b00, "SCRATCH through core reset");
    wait_cycles(8);
    rst_n = 1'b1;

    while (!in_ready) begin
      @(negedge clk);
    end

    packets_before = packets_seen;
    send_load(0, 3, 3);
    send_load(1, 3, 3);
    expected_tag[3].push_back(16'h0400);
    expected_value[3].push_back(32'h4000_0000);
    send_beat(compute_header(3, 3, 3, 1'b1, 1'b1, 1'b1, 1'b1, 16'h0400), 1'b1);
    wait_packets(packets_before + 1);
    read_check(ADDRESS_PACKETS, 32'h0001_0003, 2'b00, "PACKETS after core reset");
  endtask

  task automatic test_axi_reset();
    int packets_before;

    packets_before = packets_seen;
    send_load(0, 0, 3);
    send_load(1, 0, 3);
    expected_tag[0].push_back(16'h0500);
    expected_value[0].push_back(32'h4000_0000);
    send_beat(compute_header(0, 3, 3, 1'b1, 1'b1, 1'b1, 1'b1, 16'h0500), 1'b1);
    @(negedge clk);
    axi_rst_n = 1'b0;
    wait_cycles(8);
    axi_rst_n = 1'b1;
    wait_packets(packets_before + 1);
    read_check(ADDRESS_SCRATCH, 32'h0, 2'b00, "SCRATCH after AXI reset");
    read_check(ADDRESS_PACKETS, 32'h0002_0006, 2'b00, "PACKETS through AXI reset");
  endtask

  initial begin
    $display("cycle %0d: reset_both", cycle);
    reset_both();
    $display("cycle %0d: packets", cycle);
    test_packets();
    $display("cycle %0d: malformed", cycle);
    test_malformed();
    $display("cycle %0d: stalls", cycle);
    test_stalls();
    $display("cycle %0d: backpressure", cycle);
    test_backpressure();
    $display("cycle %0d: registers", cycle);
    test_registers();
    $display("cycle %0d: core_reset", cycle);
    test_core_reset();
    $display("cycle %0d: axi_reset", cycle);
    test_axi_reset();
    wait_cycles(10);

    for (int e = 0; e < 4; e++) begin
      check(32'(expected_tag[e].size()), 32'd0, $sformatf("packets outstanding for engine %0d", e));
    end

    if (full_rate < 10) begin
      fail($sformatf("only %0d packets checked for rate", full_rate));
    end

    // three LOAD_A packets for engine 0
    check(32'(latency_checked), 32'd48, "value beats checked for latency");

    if (write_edge < 0) begin
      fail("no SRAM write seen");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end

    $finish;
  end

endmodule
