// ============================================================================
// spgemm_engine_ingress.sv : engine write pins and SRAM write words
// ============================================================================

module spgemm_engine_ingress (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         wr_valid,
  input  logic [1:0]   wr_op,
  input  logic [5:0]   wr_addr,
  input  logic         wr_full,
  input  logic [255:0] wr_data,

  output logic         a_write,
  output logic         b_write,
  output logic [5:0]   write_address,
  output logic [255:0] write_values,
  output logic [20:0]  write_mask_word,

  output logic         command_valid,
  output logic [1:0]   command_a_slot,
  output logic [1:0]   command_b_slot,
  output logic         command_first,
  output logic         command_last,
  output logic [15:0]  command_tag
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  localparam logic [1:0] OP_A_ROW    = 2'd0;
  localparam logic [1:0] OP_B_COLUMN = 2'd1;
  localparam logic [1:0] OP_COMMAND  = 2'd2;

  logic         valid_q;
  logic [1:0]   op_q;
  logic [5:0]   address_q;
  logic         full_q;
  logic [255:0] data_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_q <= 1'b0;
    else
      valid_q <= wr_valid;
  end

  always_ff @(posedge clk) begin
    op_q      <= wr_op;
    address_q <= wr_addr;
    full_q    <= wr_full;
    data_q    <= wr_data;
  end

  // ==========================================================================
  // SRAM write words
  // ==========================================================================

  // The pin register drives the SRAM inputs directly, so a beat is written
  // at the edge after the one that registers it.
  logic [15:0] row_mask;
  logic [4:0]  row_count;

  assign row_mask = full_q ? 16'hffff : data_q[255:240];

  always_comb begin
    row_count = 5'd0;
    for (int k = 0; k < 16; k++)
      row_count = row_count + {4'd0, row_mask[k]};
  end

  assign a_write         = valid_q && (op_q == OP_A_ROW);
  assign b_write         = valid_q && (op_q == OP_B_COLUMN);
  assign write_address   = address_q;
  assign write_values    = data_q;
  assign write_mask_word = {row_count, row_mask};

  // ==========================================================================
  // Command beat
  // ==========================================================================

  assign command_valid  = valid_q && (op_q == OP_COMMAND);
  assign command_a_slot = data_q[5:4];
  assign command_b_slot = data_q[7:6];
  assign command_first  = data_q[8];
  assign command_last   = data_q[9];
  assign command_tag    = data_q[31:16];

endmodule
