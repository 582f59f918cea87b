// ============================================================================
// models_tb.sv : wrapper and macro model checks
// ============================================================================

`timescale 1ns/1ps

module models_tb;

  logic         clk = 1'b0;
  logic         enable;
  logic         write;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic         mask_enable;
  logic         mask_write;
  logic [20:0]  mask_write_data;
  logic [20:0]  mask_read_data;
  logic         read_enable;
  logic [5:0]   read_address;
  logic [63:0]  regfile_read_data;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [63:0]  regfile_write_data;
  logic [63:0]  write_mask;
  logic         gate_enable;
  logic         scan_en;
  logic         gated_clk;
  logic         reset_n_in;
  logic         test_mode;
  logic         reset_n_out;
  int           errors = 0;
  int           gated_edges = 0;

  always #0.625 clk = ~clk;

  spgemm_sram_64x256 u_values (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  spgemm_sram_64x21 u_masks (
    .clk        (clk),
    .enable     (mask_enable),
    .write      (mask_write),
    .address    (address),
    .write_data (mask_write_data),
    .read_data  (mask_read_data)
  );

  spgemm_regfile_64x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (regfile_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (regfile_write_data),
    .write_mask    (write_mask)
  );

  spgemm_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  spgemm_reset_sync u_sync (
    .clk         (clk),
    .reset_n_in  (reset_n_in),
    .test_mode   (test_mode),
    .reset_n_out (reset_n_out)
  );

  always @(posedge gated_clk)
    gated_edges <= gated_edges + 1;

  task automatic expect_equal(input logic [255:0] found, input logic [255:0] wanted, input string what);
    if (found !== wanted) begin
      $display("BENCH FAIL %s: found %h wanted %h", what, found, wanted);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    enable             = 1'b0;
    write              = 1'b0;
    address            = '0;
    write_data         = '0;
    mask_enable        = 1'b0;
    mask_write         = 1'b0;
    mask_write_data    = '0;
    read_enable        = 1'b0;
    read_address       = '0;
    write_enable       = 1'b0;
    write_address      = '0;
    regfile_write_data = '0;
    write_mask         = '0;
    gate_enable        = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    reset_n_in         = 1'b0;
    step();

    // SRAM write replaces the word
    enable          = 1'b1;
    write           = 1'b1;
    mask_enable     = 1'b1;
    mask_write      = 1'b1;
    address         = 6'd5;
    write_data      = {128'h0, {4{32'h0f0f_0f0f}}};
    mask_write_data = 21'h0_0f0f;
    step();
    write_data      = {128'h0, {4{32'hf0f0_f0f0}}};
    mask_write_data = 21'h1_f0f0;
    step();
    write           = 1'b0;
    mask_write      = 1'b0;
    step();
    expect_equal(read_data, {128'h0, {4{32'hf0f0_f0f0}}}, "values after rewrite");
    expect_equal(256'(mask_read_data), 256'(21'h1_f0f0), "mask after rewrite");

    // SRAM output held on idle and write
    enable          = 1'b0;
    mask_enable     = 1'b0;
    address         = 6'd6;
    step();
    expect_equal(read_data, {128'h0, {4{32'hf0f0_f0f0}}}, "values held when idle");
    enable          = 1'b1;
    write           = 1'b1;
    mask_enable     = 1'b1;
    mask_write      = 1'b1;
    write_data      = {256{1'b1}};
    mask_write_data = '1;
    step();
    expect_equal(read_data, {128'h0, {4{32'hf0f0_f0f0}}}, "values held on write");
    expect_equal(256'(mask_read_data), 256'(21'h1_f0f0), "mask held on write");
    write           = 1'b0;
    mask_write      = 1'b0;
    step();
    expect_equal(read_data, {256{1'b1}}, "values read back");
    enable          = 1'b0;
    mask_enable     = 1'b0;

    // regfile masked write
    write_enable       = 1'b1;
    write_address      = 6'd9;
    regfile_write_data = 64'h1111_2222_3333_4444;
    write_mask         = '1;
    step();
    regfile_write_data = 64'haaaa_bbbb_cccc_dddd;
    write_mask         = 64'h0000_0000_ffff_ffff;
    read_enable        = 1'b1;
    read_address       = 6'd9;
    step();
    expect_equal(256'(regfile_read_data), 256'(64'h1111_2222_3333_4444), "regfile read during write");
    write_enable       = 1'b0;
    step();
    expect_equal(256'(regfile_read_data), 256'(64'h1111_2222_cccc_dddd), "regfile masked write");
    read_enable        = 1'b0;
    read_address       = 6'd0;
    step();
    expect_equal(256'(regfile_read_data), 256'(64'h1111_2222_cccc_dddd), "regfile output held");

    // clock gate
    gated_edges = 0;
    repeat (4) step();
    expect_equal(256'(gated_edges), 256'd0, "gate closed");
    gate_enable = 1'b1;
    repeat (4) step();
    expect_equal(256'(gated_edges), 256'd4, "gate open");
    gate_enable = 1'b0;
    scan_en     = 1'b1;
    repeat (3) step();
    expect_equal(256'(gated_edges), 256'd7, "gate held open by scan_en");
    scan_en     = 1'b0;

    // reset synchronizer
    expect_equal(256'(reset_n_out), 256'd0, "sync in reset");
    reset_n_in = 1'b1;
    step();
    expect_equal(256'(reset_n_out), 256'd0, "sync after one edge");
    step();
    expect_equal(256'(reset_n_out), 256'd1, "sync after two edges");
    #0.2;
    reset_n_in = 1'b0;
    #0.01;
    expect_equal(256'(reset_n_out), 256'd0, "sync asynchronous assertion");
    test_mode  = 1'b1;
    reset_n_in = 1'b1;
    #0.01;
    expect_equal(256'(reset_n_out), 256'd1, "sync bypass");

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
