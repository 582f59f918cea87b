// ============================================================================
// spgemm_accumulate.sv : lane multiply and partial-sum accumulation
// ============================================================================

module spgemm_accumulate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        token_valid,
  input  logic        token_product,
  input  logic [15:0] token_a,
  input  logic [15:0] token_b,
  input  logic        token_first,
  input  logic        token_last,
  input  logic [6:0]  token_element,
  input  logic        token_ktile_first,

  output logic        element_valid,
  output logic [6:0]  element_id,
  output logic        element_ktile_first,
  output logic        element_has_products,
  output logic [44:0] element_sum
);

  // element_valid rises exactly ELEMENT_LATENCY cycles after the cycle that
  // carries the element's last token
  localparam int ELEMENT_LATENCY = 5;

  // ==========================================================================
  // Stage 4: multiply
  // ==========================================================================

  logic [44:0] product;
  logic [44:0] token_value;

  spgemm_bf16_multiply u_multiply (
    .a       (token_a),
    .b       (token_b),
    .product (product)
  );

  assign token_value = token_product ? product : 45'd0;

  // Product j of an element goes to partial sum j mod 2, and products 0 and
  // 1 start from zero.
  logic previous_parity;
  logic previous_first;
  logic token_parity;
  logic token_fresh;

  assign token_parity = token_first ? 1'b0 : !previous_parity;
  assign token_fresh  = token_first || previous_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_parity <= 1'b0;
      previous_first  <= 1'b0;
    end else if (token_valid) begin
      previous_parity <= token_parity;
      previous_first  <= token_first;
    end
  end

  // ==========================================================================
  // Adder operands
  // ==========================================================================

  // One adder serves both the partial sums and their final sum. Tokens of an
  // element come in consecutive cycles, so the partial sum that product j
  // adds to is the value that product j - 2 is leaving stage 6 with, and the
  // two partial sums circulate in the two-cycle loop.
  //
  // When stage 6 holds an element's last product, both partial sums are
  // known and take the adder in the next cycle. The token entering stage 5
  // then is product 0 or 1 of a later element, which only adds to zero, so
  // it passes the adder by as its own product.
  logic        normalize_valid;
  logic        normalize_last;
  logic [44:0] loop_value;
  logic [44:0] final_sum0;
  logic [44:0] final_sum1;
  logic        pair_slot;

  assign pair_slot = normalize_valid && normalize_last;

  logic [44:0] operand_x;
  logic [44:0] operand_y;
  logic [44:0] bypass_product;

  always_ff @(posedge clk) begin
    if (pair_slot) begin
      operand_x <= final_sum0;
      operand_y <= final_sum1;
    end else begin
      operand_x <= token_fresh ? 45'd0 : loop_value;
      operand_y <= token_value;
    end
    bypass_product <= token_value;
  end

  logic       multiply_valid;
  logic       multiply_parity;
  logic       multiply_last;
  logic       multiply_single;
  logic [6:0] multiply_element;
  logic       multiply_ktile_first;
  logic       multiply_has_products;

  always_ff @(posedge clk) begin
    if (!rst_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= token_valid;
  end

  always_ff @(posedge clk) begin
    multiply_parity       <= token_parity;
    multiply_last         <= token_last;
    multiply_single       <= token_first && token_last;
    multiply_element      <= token_element;
    multiply_ktile_first  <= token_ktile_first;
    multiply_has_products <= token_product;
  end

  // final sum of the element whose last product is in stage 6
  logic       pair_valid;
  logic [6:0] pair_element;
  logic       pair_ktile_first;
  logic       pair_has_products;
  logic [6:0] normalize_element;
  logic       normalize_ktile_first;
  logic       normalize_has_products;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_slot;
  end

  always_ff @(posedge clk) begin
    pair_element      <= normalize_element;
    pair_ktile_first  <= normalize_ktile_first;
    pair_has_products <= normalize_has_products;
  end

  // ==========================================================================
  // Stage 5: align and add
  // ==========================================================================

  logic [48:0] adder_sum;

  spgemm_ext_align_add u_add (
    .x   (operand_x),
    .y   (operand_y),
    .sum (adder_sum)
  );

  logic [48:0] normalize_raw;
  logic [44:0] bypass_value;
  logic        normalize_bypassed;
  logic        normalize_parity;
  logic        normalize_single;

  always_ff @(posedge clk) begin
    if (!rst_n)
      normalize_valid <= 1'b0;
    else
      normalize_valid <= multiply_valid;
  end

  always_ff @(posedge clk) begin
    normalize_raw          <= adder_sum;
    bypass_value           <= bypass_product;
    normalize_bypassed     <= pair_valid;
    normalize_parity       <= multiply_parity;
    normalize_last         <= multiply_last;
    normalize_single       <= multiply_single;
    normalize_element      <= multiply_element;
    normalize_ktile_first  <= multiply_ktile_first;
    normalize_has_products <= multiply_has_products;
  end

  logic       total_valid;
  logic [6:0] total_element;
  logic       total_ktile_first;
  logic       total_has_products;

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    total_element      <= pair_element;
    total_ktile_first  <= pair_ktile_first;
    total_has_products <= pair_has_products;
  end

  // ==========================================================================
  // Stage 6: normalize
  // ==========================================================================

  logic [44:0] normalized;

  spgemm_ext_normalize u_normalize (
    .sum   (normalize_raw),
    .value (normalized)
  );

  assign loop_value = normalize_bypassed ? bypass_value : normalized;

  // The last product's partial sum leaves stage 6 now, and the other one left
  // it a cycle earlier, or is zero for an element of one token.
  logic [44:0] previous_partial;

  always_ff @(posedge clk) begin
    previous_partial <= loop_value;
  end

  always_comb begin
    if (normalize_parity) begin
      final_sum0 = previous_partial;
      final_sum1 = loop_value;
    end else begin
      final_sum0 = loop_value;
      final_sum1 = normalize_single ? 45'd0 : previous_partial;
    end
  end

  // ==========================================================================
  // Element output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      element_valid <= 1'b0;
    else
      element_valid <= total_valid;
  end

  always_ff @(posedge clk) begin
    element_id           <= total_element;
    element_ktile_first  <= total_ktile_first;
    element_has_products <= total_has_products;
    element_sum          <= normalized;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic element_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      element_open <= 1'b0;
    else if (token_valid)
      element_open <= !token_last;
  end

  // The engine's reset is a registered copy with no reset of its own, so the
  // lane holds random state until the reset first reaches it. Before the
  // top's reset arrives, the engine's reset shows the power-up contents of
  // the pin register, the top's copy and the core synchronizer, one at each
  // of the first three edges, so a low among them is no reset. The checks
  // are armed at the third low edge in a row, which falls inside the
  // cluster's reset when that is asserted in the first cycle. The flag is
  // kept out of synthesis, because even logic that is removed later
  // renumbers the netlist.
`ifndef SYNTHESIS
  logic [1:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = 2'd0;
    reset_seen  = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;

    if (!rst_n && reset_edges == 2'd2)
      reset_seen <= 1'b1;
  end

  token_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !token_valid || token_first == !element_open);

  token_consecutive: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !element_open || token_valid);

  bypass_fresh: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pair_slot && token_valid && !token_fresh));
`endif

  logic [ELEMENT_LATENCY-1:0] last_history;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_history <= '0;
    else
      last_history <= {last_history[ELEMENT_LATENCY-2:0], token_valid && token_last};
  end

`ifndef SYNTHESIS
  element_latency: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    element_valid == last_history[ELEMENT_LATENCY-1]);
`endif

endmodule
