// ============================================================================
// spgemm_collector.sv : output grant and credits for the egress FIFO
// ============================================================================

module spgemm_collector #(
  parameter int FIFO_DEPTH = 7
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          tile_waiting,
  output logic [3:0]          res_credit,
  input  logic [3:0]          res_valid,
  input  logic [3:0]          res_last,
  input  logic [3:0][255:0]   res_data,

  output logic                push,
  output logic [255:0]        push_data,
  output logic                push_last,
  input  logic                pop
);

  localparam logic [5:0] PACKET_CREDITS = 6'd33;

  logic       granted;
  logic [1:0] grant_engine;
  logic [5:0] credits_left;
  logic       header_expected;
  logic [3:0] available;

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  logic       candidate_found;
  logic [1:0] candidate_engine;

  always_comb begin
    candidate_found  = 1'b0;
    candidate_engine = grant_engine;

    for (int i = 1; i <= 4; i++) begin
      if (!candidate_found && tile_waiting[grant_engine + 2'(i)]) begin
        candidate_found  = 1'b1;
        candidate_engine = grant_engine + 2'(i);
      end
    end
  end

  // ==========================================================================
  // Credits and arrivals
  // ==========================================================================

  logic issue;

  assign issue     = granted && credits_left != 6'd0 && available != 4'd0;
  assign push      = granted && res_valid[grant_engine];
  assign push_last = res_last[grant_engine];

  // engine number into the header
  always_comb begin
    push_data = res_data[grant_engine];

    if (header_expected) begin
      push_data[17:16] = grant_engine;
    end
  end

  // The grant stays with one engine until its res_last arrives. grant_engine
  // keeps the engine granted last, where the next search starts. Its reset
  // value of 3 makes engine 0 the first searched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted      <= 1'b0;
      grant_engine <= 2'd3;
      available    <= 4'(FIFO_DEPTH);
      res_credit   <= '0;
    end else begin
      if (!granted && candidate_found) begin
        granted      <= 1'b1;
        grant_engine <= candidate_engine;
      end else if (push && push_last) begin
        granted      <= 1'b0;
      end

      available <= available - 4'(issue) + 4'(pop);

      for (int e = 0; e < 4; e++) begin
        res_credit[e] <= issue && grant_engine == 2'(e);
      end
    end
  end

  // packet progress, set at each grant
  always_ff @(posedge clk) begin
    if (!granted && candidate_found) begin
      credits_left    <= PACKET_CREDITS;
      header_expected <= 1'b1;
    end else begin
      if (issue) begin
        credits_left <= credits_left - 6'd1;
      end

      if (push) begin
        header_expected <= 1'b0;
      end
    end
  end

endmodule
