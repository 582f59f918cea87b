// ============================================================================
// spgemm_lane.sv : find-next-set-bit, offsets, operand gathers
// ============================================================================

module spgemm_lane (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         step_start,
  input  logic [15:0]  stage1_a_mask,
  input  logic [15:0]  stage1_b_mask,
  output logic         lane_done,

  input  logic [15:0]  stage2_a_mask,
  input  logic [15:0]  stage2_b_mask,

  input  logic [255:0] stage3_a_values,
  input  logic [255:0] stage3_b_values,
  input  logic [6:0]   stage3_element,
  input  logic         stage3_ktile_first,

  output logic         element_valid,
  output logic [6:0]   element_id,
  output logic         element_ktile_first,
  output logic         element_has_products,
  output logic [44:0]  element_sum
);

  // ==========================================================================
  // Stage 1: next set bit
  // ==========================================================================

  // Single-cycle loop. The first cycle of a row step takes the AND of the two
  // masks, and every later cycle takes what is left. lane_done tells the
  // sequencer that no bit remains after this cycle's pick. Both candidates
  // are worked out in parallel and step_start selects only the results,
  // which keeps its fanout off the loop. lane_done has a tree of its own,
  // because synthesis may chain the prefix OR, which only needs to reach
  // a register.
  function automatic logic [15:0] prefix_or(input logic [15:0] bits);
    prefix_or = bits;
    for (int span = 1; span < 16; span = 2 * span)
      prefix_or = prefix_or | (prefix_or << span);
  endfunction

  function automatic logic at_most_one(input logic [15:0] bits);
    logic [15:0] any;
    logic [15:0] many;
    any  = bits;
    many = 16'd0;
    for (int span = 1; span < 16; span = 2 * span)
      for (int i = 0; i + span < 16; i = i + 2 * span) begin
        many[i] = many[i] | many[i + span] | (any[i] & any[i + span]);
        any[i]  = any[i] | any[i + span];
      end
    at_most_one = !many[0];
  endfunction

  logic [15:0] remaining;
  logic [15:0] start_work;
  logic [15:0] start_seen;
  logic [15:0] start_rest;
  logic [15:0] remaining_seen;
  logic [15:0] remaining_rest;
  logic [15:0] rest;
  logic [15:0] below;
  logic        product;

  assign start_work     = stage1_a_mask & stage1_b_mask;
  assign start_seen     = prefix_or(start_work);
  assign start_rest     = start_work & {start_seen[14:0], 1'b0};
  assign remaining_seen = prefix_or(remaining);
  assign remaining_rest = remaining & {remaining_seen[14:0], 1'b0};

  assign rest      = step_start ? start_rest : remaining_rest;
  assign below     = step_start ? ~start_seen : ~remaining_seen;
  assign product   = step_start ? start_seen[15] : remaining_seen[15];
  assign lane_done = step_start ? at_most_one(start_work) : at_most_one(remaining);

  always_ff @(posedge clk) begin
    if (!reset_n)
      remaining <= 16'd0;
    else
      remaining <= rest;
  end

  // ==========================================================================
  // Stage 2: operand offsets
  // ==========================================================================

  // An element without products still sends one token, with first and last
  // set, so that the merge sees every element of the row step.
  logic        stage2_valid;
  logic        stage2_product;
  logic        stage2_first;
  logic        stage2_last;
  logic [15:0] stage2_below;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= step_start || product;
  end

  always_ff @(posedge clk) begin
    stage2_product <= product;
    stage2_first   <= step_start;
    stage2_last    <= lane_done;
    stage2_below   <= below;
  end

  logic [3:0] a_offset;
  logic [3:0] b_offset;

  always_comb begin
    a_offset = 4'd0;
    b_offset = 4'd0;
    for (int k = 0; k < 16; k++) begin
      a_offset = a_offset + {3'd0, stage2_a_mask[k] & stage2_below[k]};
      b_offset = b_offset + {3'd0, stage2_b_mask[k] & stage2_below[k]};
    end
  end

  // ==========================================================================
  // Stage 3: operand gathers
  // ==========================================================================

  logic       stage3_valid;
  logic       stage3_product;
  logic       stage3_first;
  logic       stage3_last;
  logic [3:0] stage3_a_offset;
  logic [3:0] stage3_b_offset;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_product  <= stage2_product;
    stage3_first    <= stage2_first;
    stage3_last     <= stage2_last;
    stage3_a_offset <= a_offset;
    stage3_b_offset <= b_offset;
  end

  logic        token_valid;
  logic        token_product;
  logic        token_first;
  logic        token_last;
  logic [15:0] token_a;
  logic [15:0] token_b;
  logic [6:0]  token_element;
  logic        token_ktile_first;

  always_ff @(posedge clk) begin
    if (!reset_n)
      token_valid <= 1'b0;
    else
      token_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    token_product     <= stage3_product;
    token_first       <= stage3_first;
    token_last        <= stage3_last;
    token_a           <= stage3_a_values[16 * stage3_a_offset +: 16];
    token_b           <= stage3_b_values[16 * stage3_b_offset +: 16];
    token_element     <= stage3_element;
    token_ktile_first <= stage3_ktile_first;
  end

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  spgemm_accumulate u_accumulate (
    .clk                  (clk),
    .rst_n                (reset_n),
    .token_valid          (token_valid),
    .token_product        (token_product),
    .token_a              (token_a),
    .token_b              (token_b),
    .token_first          (token_first),
    .token_last           (token_last),
    .token_element        (token_element),
    .token_ktile_first    (token_ktile_first),
    .element_valid        (element_valid),
    .element_id           (element_id),
    .element_ktile_first  (element_ktile_first),
    .element_has_products (element_has_products),
    .element_sum          (element_sum)
  );

endmodule
