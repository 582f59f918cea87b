// ============================================================================
// spgemm_command_queue.sv : four-entry queue of COMPUTE commands
// ============================================================================

module spgemm_command_queue (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             enqueue,
  input  logic [1:0]       enqueue_a_slot,
  input  logic [1:0]       enqueue_b_slot,
  input  logic             enqueue_first,
  input  logic             enqueue_last,
  input  logic [15:0]      enqueue_tag,

  input  logic             retire,
  input  logic [1:0]       retire_index,

  output logic [3:0]       entry_valid,
  output logic [3:0][1:0]  entry_a_slot,
  output logic [3:0][1:0]  entry_b_slot,
  output logic [3:0]       entry_first,
  output logic [3:0]       entry_last,
  output logic [3:0][15:0] entry_tag
);

  // Entries are indexed by command number modulo four. The sequencer and the
  // fetch pointers count commands the same way, so the head needs no pointer.
  logic [1:0] tail;

  always_ff @(posedge clk) begin
    if (!reset_n)
      tail <= 2'd0;
    else if (enqueue)
      tail <= tail + 2'd1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!reset_n)
        entry_valid[i] <= 1'b0;
      else if (enqueue && (tail == i[1:0]))
        entry_valid[i] <= 1'b1;
      else if (retire && (retire_index == i[1:0]))
        entry_valid[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (enqueue && (tail == i[1:0])) begin
        entry_a_slot[i] <= enqueue_a_slot;
        entry_b_slot[i] <= enqueue_b_slot;
        entry_first[i]  <= enqueue_first;
        entry_last[i]   <= enqueue_last;
        entry_tag[i]    <= enqueue_tag;
      end
    end
  end

  // The dispatcher holds one credit per entry, so the tail entry is free.
  // The engine's reset is a registered copy with no reset of its own, so the
  // queue holds random state until the reset first reaches it. Before the
  // top's reset arrives, the engine's reset shows the power-up contents of
  // the pin register, the top's copy and the core synchronizer, one at each
  // of the first three edges, so a low among them is no reset. The check is
  // armed at the third low edge in a row, which falls inside the cluster's
  // reset when that is asserted in the first cycle. Synthesis reads the
  // check as frozen, because even logic that is removed later renumbers
  // the netlist.
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && enqueue)
      assert (!entry_valid[tail]);
  end
`else
  logic [1:0] reset_edges;
  logic       reset_seen;

  initial begin
    reset_edges = 2'd0;
    reset_seen  = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;

    if (!reset_n && reset_edges == 2'd2)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && enqueue)
      assert (!reset_seen || !entry_valid[tail]);
  end
`endif

endmodule
