// ============================================================================
// spgemm_axi_regs.sv : AXI4-Lite register block
// ============================================================================

module spgemm_axi_regs #(
  parameter logic [31:0] CONFIG_VALUE = 32'h0
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [31:0] engine_status,
  input  logic [31:0] slot_a_state,
  input  logic [31:0] slot_b_state,
  input  logic [31:0] dispatch_state,
  input  logic [31:0] errors,
  input  logic [31:0] packets,
  output logic        control_clear
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE       = 32'h5350_4731;

  localparam logic [9:0]  INDEX_ID       = 10'h000;
  localparam logic [9:0]  INDEX_CONFIG   = 10'h001;
  localparam logic [9:0]  INDEX_STATUS   = 10'h002;
  localparam logic [9:0]  INDEX_SLOT_A   = 10'h003;
  localparam logic [9:0]  INDEX_SLOT_B   = 10'h004;
  localparam logic [9:0]  INDEX_DISPATCH = 10'h005;
  localparam logic [9:0]  INDEX_ERRORS   = 10'h006;
  localparam logic [9:0]  INDEX_PACKETS  = 10'h007;
  localparam logic [9:0]  INDEX_CONTROL  = 10'h008;
  localparam logic [9:0]  INDEX_SCRATCH  = 10'h009;

  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        aw_ready_q;
  logic        aw_held;
  logic [9:0]  aw_index;
  logic        w_ready_q;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        b_valid_q;
  logic        write_execute;
  logic        aw_taken;
  logic        w_taken;
  logic        b_taken;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_valid_next;
  logic [31:0] scratch;
  logic        clear_request;

  assign aw_taken      = s_axi_awvalid && s_axi_awready;
  assign w_taken       = s_axi_wvalid && s_axi_wready;
  assign b_taken       = s_axi_bvalid && s_axi_bready;
  assign write_execute = aw_held && w_held && !b_valid_q;

  assign aw_held_next  = (aw_held || aw_taken) && !write_execute;
  assign w_held_next   = (w_held || w_taken) && !write_execute;
  assign b_valid_next  = (b_valid_q || write_execute) && !b_taken;

  // One write at a time: address and data are taken again only after the
  // response has gone.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_ready_q    <= 1'b0;
      aw_held       <= 1'b0;
      w_ready_q     <= 1'b0;
      w_held        <= 1'b0;
      b_valid_q     <= 1'b0;
      scratch       <= '0;
      clear_request <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      b_valid_q     <= b_valid_next;
      aw_ready_q    <= !aw_held_next && !b_valid_next;
      w_ready_q     <= !w_held_next && !b_valid_next;
      clear_request <= 1'b0;

      if (write_execute && aw_index == INDEX_SCRATCH) begin
        for (int b = 0; b < 4; b++) begin
          if (w_strobe[b]) begin
            scratch[8*b +: 8] <= w_data[8*b +: 8];
          end
        end
      end

      if (write_execute && aw_index == INDEX_CONTROL) begin
        clear_request <= w_strobe[0] && w_data[0];
      end
    end
  end

  // transfer fields, qualified by the held flags and bvalid
  always_ff @(posedge axi_clk) begin
    if (aw_taken) begin
      aw_index <= s_axi_awaddr[11:2];
    end

    if (w_taken) begin
      w_data   <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end

    if (write_execute) begin
      s_axi_bresp <= aw_index <= INDEX_SCRATCH ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign s_axi_awready = aw_ready_q && axi_rst_n;
  assign s_axi_wready  = w_ready_q && axi_rst_n;
  assign s_axi_bvalid  = b_valid_q && axi_rst_n;

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic       ar_ready_q;
  logic       ar_held;
  logic [9:0] ar_index;
  logic       r_valid_q;
  logic       read_execute;
  logic       ar_taken;
  logic       r_taken;
  logic       ar_held_next;
  logic       r_valid_next;

  assign ar_taken     = s_axi_arvalid && s_axi_arready;
  assign r_taken      = s_axi_rvalid && s_axi_rready;
  assign read_execute = ar_held && !r_valid_q;

  assign ar_held_next = (ar_held || ar_taken) && !read_execute;
  assign r_valid_next = (r_valid_q || read_execute) && !r_taken;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_ready_q <= 1'b0;
      ar_held    <= 1'b0;
      r_valid_q  <= 1'b0;
    end else begin
      ar_held    <= ar_held_next;
      r_valid_q  <= r_valid_next;
      ar_ready_q <= !ar_held_next && !r_valid_next;
    end
  end

  // Core registers are read as levels. The clk and axi_clk edges are
  // synchronous, so these are single-cycle paths of clk.
  always_ff @(posedge axi_clk) begin
    if (ar_taken) begin
      ar_index <= s_axi_araddr[11:2];
    end

    if (read_execute) begin
      s_axi_rresp <= ar_index <= INDEX_SCRATCH ? RESPONSE_OKAY : RESPONSE_SLVERR;

      case (ar_index)
        INDEX_ID:       s_axi_rdata <= ID_VALUE;
        INDEX_CONFIG:   s_axi_rdata <= CONFIG_VALUE;
        INDEX_STATUS:   s_axi_rdata <= engine_status;
        INDEX_SLOT_A:   s_axi_rdata <= slot_a_state;
        INDEX_SLOT_B:   s_axi_rdata <= slot_b_state;
        INDEX_DISPATCH: s_axi_rdata <= dispatch_state;
        INDEX_ERRORS:   s_axi_rdata <= errors;
        INDEX_PACKETS:  s_axi_rdata <= packets;
        INDEX_SCRATCH:  s_axi_rdata <= scratch;
        default:        s_axi_rdata <= '0;
      endcase
    end
  end

  assign s_axi_arready = ar_ready_q && axi_rst_n;
  assign s_axi_rvalid  = r_valid_q && axi_rst_n;

  // ==========================================================================
  // CONTROL strobe into the core domain
  // ==========================================================================

  // clear_request lasts one axi_clk cycle, two clk cycles. It is taken only
  // at the clk edge between axi_clk edges (phase low before it), so the core
  // sees it once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_clear <= 1'b0;
    end else begin
      control_clear <= clear_request && !phase;
    end
  end

endmodule
