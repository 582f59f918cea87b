// ============================================================================
// engine_tb.sv : engine unit bench against the reference model
// ============================================================================

`timescale 1ns/1ps

module engine_tb;

  localparam int STIMULUS_MAX = 4096;
  localparam int OUTPUT_MAX   = 8192;
  localparam int RETIRE_MAX   = 256;
  localparam int WATCHDOG     = 400000;

  localparam int CREDIT_FAST    = 0;
  localparam int CREDIT_TRICKLE = 1;
  localparam int CREDIT_HOLD    = 2;
  localparam int CREDIT_BURST   = 3;

  localparam int FLAG_STALL_SEEN = 1;
  localparam int FLAG_NAN_SEEN   = 2;
  localparam int FLAG_NO_STALL   = 4;

  // ==========================================================================
  // Clock and engine
  // ==========================================================================

  logic clk = 1'b0;

  always #0.625 clk = !clk;

  logic         rst_n;
  logic         wr_valid;
  logic [1:0]   wr_op;
  logic [5:0]   wr_addr;
  logic         wr_full;
  logic [255:0] wr_data;
  logic         res_credit;
  logic         res_valid;
  logic         res_last;
  logic [255:0] res_data;
  logic [7:0]   status;
  logic [3:0]   scan_out;

  spgemm_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_op      (wr_op),
    .wr_addr    (wr_addr),
    .wr_full    (wr_full),
    .wr_data    (wr_data),
    .res_credit (res_credit),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .status     (status),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  // An optional first case (+pre=NAME) runs until a reset at +reset_at and is
  // not checked. The checked case (+case=NAME) follows the reset.
  logic [303:0] stimulus [STIMULUS_MAX];
  logic [259:0] expected [OUTPUT_MAX];
  logic [31:0]  timing   [RETIRE_MAX];
  logic [31:0]  meta     [7];

  string case_name;
  string pre_name;
  string case_directory;
  int    reset_at;
  int    checked;
  int    stimulus_count;
  int    output_count;
  int    command_count;
  int    flags;
  int    credit_mode;
  int    hold_cycles;
  int    hold_retires;
  int    errors;

  task automatic load_case(input string name);
    meta[0] = 32'd0;
    meta[2] = 32'd0;
    $readmemh({case_directory, "/", name, ".stim.hex"}, stimulus);
    $readmemh({case_directory, "/", name, ".out.hex"}, expected);
    $readmemh({case_directory, "/", name, ".timing.hex"}, timing);
    $readmemh({case_directory, "/", name, ".meta.hex"}, meta);
    stimulus_count = meta[0];
    output_count   = meta[1];
    command_count  = meta[2];
    flags          = meta[3];
    credit_mode    = meta[4];
    hold_cycles    = meta[5];
    hold_retires   = meta[6];
    if (stimulus_count == 0 || command_count == 0) begin
      $display("BENCH FAIL case %s has no stimulus", name);
      $finish;
    end
  endtask

  // ==========================================================================
  // Cycle count and retire
  // ==========================================================================

  int cycle;
  int interval;
  int retire_count;
  int last_retire_cycle;
  int commands_sent;
  int first_command_cycle;
  int last_command_cycle;
  int stall_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      retire_count <= 0;
      stall_seen   <= 0;
    end else begin
      if (status[1]) begin
        // The first pair counts from its command beat, every later one from
        // the retire before it.
        if (checked != 0 && retire_count < RETIRE_MAX && timing[retire_count] != 0) begin
          interval = cycle - (retire_count == 0 ? first_command_cycle : last_retire_cycle);
          if (interval != int'(timing[retire_count])) begin
            $display("BENCH FAIL pair %0d took %0d cycles, expected %0d", retire_count,
                     interval, timing[retire_count]);
            errors++;
          end else if (retire_count > 0) begin
            $display("FIGURE pair_cycles %0d", interval);
          end
        end
        retire_count      <= retire_count + 1;
        last_retire_cycle <= cycle;
      end

      if (status[3])
        stall_seen <= 1;
    end
  end

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  // A beat waits for the retires it depends on (a command entry or a slot
  // release), then for its gap, and follows the previous beat otherwise.
  // The bench drives and samples at the falling edge.
  task automatic play(input int stop_cycle);
    for (int i = 0; i < stimulus_count && cycle < stop_cycle; i++) begin
      while (retire_count < int'(stimulus[i][303:288]) && cycle < stop_cycle)
        @(negedge clk);
      repeat (int'(stimulus[i][287:272]))
        @(negedge clk);
      if (cycle < stop_cycle) begin
        wr_valid = 1'b1;
        wr_op    = stimulus[i][269:268];
        wr_addr  = stimulus[i][265:260];
        wr_full  = stimulus[i][256];
        wr_data  = stimulus[i][255:0];
        if (stimulus[i][269:268] == 2'd2) begin
          if (commands_sent == 0)
            first_command_cycle = cycle;
          commands_sent      = commands_sent + 1;
          last_command_cycle = cycle;
        end
        @(negedge clk);
        wr_valid = 1'b0;
      end
    end
  endtask

  task automatic apply_reset();
    rst_n         = 1'b0;
    wr_valid      = 1'b0;
    commands_sent = 0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    errors             = 0;
    checked            = 0;
    rst_n              = 1'b0;
    wr_valid           = 1'b0;
    wr_op              = 2'd0;
    wr_addr            = 6'd0;
    wr_full            = 1'b0;
    wr_data            = '0;
    last_command_cycle = 0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "dense";
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases/engine";
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;

    if ($value$plusargs("pre=%s", pre_name)) begin
      load_case(pre_name);
      apply_reset();
      play(reset_at);
      while (cycle < reset_at)
        @(negedge clk);
    end

    load_case(case_name);
    apply_reset();
    checked = 1;
    play(WATCHDOG);
  end

  // ==========================================================================
  // Collector
  // ==========================================================================

  localparam int COLLECT_IDLE = 0;
  localparam int COLLECT_HOLD = 1;
  localparam int COLLECT_SEND = 2;
  localparam int COLLECT_WAIT = 3;

  int collect_state;
  int credits_sent;
  int packet_credits;
  int beats_received;
  int packets_granted;
  int credit_wait;

  always @(negedge clk) begin
    res_credit = 1'b0;
    if (!rst_n) begin
      collect_state   = COLLECT_IDLE;
      credits_sent    = 0;
      packets_granted = 0;
    end else begin
      case (collect_state)
        COLLECT_IDLE: begin
          if (status[5]) begin
            collect_state = COLLECT_HOLD;
            credit_wait   = 0;
            if (credit_mode == CREDIT_HOLD && packets_granted < 2)
              credit_wait = hold_cycles;
          end
        end
        COLLECT_HOLD: begin
          if (credit_mode == CREDIT_BURST && packets_granted == 0 && retire_count < hold_retires) begin
            credit_wait = hold_cycles;
          end else if (credit_wait > 0) begin
            credit_wait--;
          end else begin
            collect_state  = COLLECT_SEND;
            packet_credits = 0;
          end
        end
        COLLECT_SEND: begin
          if (credit_wait > 0) begin
            credit_wait--;
          end else begin
            res_credit     = 1'b1;
            credits_sent   = credits_sent + 1;
            packet_credits = packet_credits + 1;
            if (credit_mode == CREDIT_TRICKLE || credit_mode == CREDIT_HOLD)
              credit_wait = int'($urandom_range(0, 4));
            if (packet_credits == 33)
              collect_state = COLLECT_WAIT;
          end
        end
        default: begin
          if (beats_received >= 33 * (packets_granted + 1)) begin
            packets_granted++;
            collect_state = COLLECT_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_received <= 0;
    end else if (res_valid && checked == 0) begin
      beats_received <= beats_received + 1;
    end else if (res_valid) begin
      if (beats_received >= output_count) begin
        $display("BENCH FAIL beat %0d beyond the %0d expected", beats_received, output_count);
        errors++;
      end else if ({3'd0, res_last, res_data} != expected[beats_received]) begin
        $display("BENCH FAIL beat %0d: got %0d %064x expected %065x", beats_received,
                 res_last, res_data, expected[beats_received]);
        errors++;
      end
      if (beats_received >= credits_sent) begin
        $display("BENCH FAIL beat %0d without a credit", beats_received);
        errors++;
      end
      beats_received <= beats_received + 1;
    end
  end

  // ==========================================================================
  // Status checks
  // ==========================================================================

  logic [7:0] status_before;

  always @(posedge clk) begin
    status_before <= status;
    if (rst_n) begin
      if (status[7:6] != 2'b00) begin
        $display("BENCH FAIL spare status bits set");
        errors++;
      end
      if (status[1] && status_before[1]) begin
        $display("BENCH FAIL retire held for two cycles");
        errors++;
      end
      if (status_before[4] && !status[4]) begin
        $display("BENCH FAIL NaN flag cleared without reset");
        errors++;
      end
      if (!status[0] && commands_sent != retire_count && cycle > last_command_cycle + 4) begin
        $display("BENCH FAIL not busy with %0d commands outstanding", commands_sent - retire_count);
        errors++;
      end
      if (res_valid && !status[2] && !status_before[2] && beats_received % 33 > 2) begin
        $display("BENCH FAIL drain status low during a packet");
        errors++;
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (checked == 1);
    while (cycle < WATCHDOG && !(retire_count == command_count && beats_received == output_count))
      @(posedge clk);
    repeat (40) @(posedge clk);

    if (cycle >= WATCHDOG) begin
      $display("BENCH FAIL watchdog: %0d of %0d retires, %0d of %0d beats", retire_count,
               command_count, beats_received, output_count);
      errors++;
    end
    if (status[0]) begin
      $display("BENCH FAIL busy after the last packet");
      errors++;
    end
    if ((flags & FLAG_STALL_SEEN) != 0 && stall_seen == 0) begin
      $display("BENCH FAIL no tile stall seen");
      errors++;
    end
    if ((flags & FLAG_NO_STALL) != 0 && stall_seen != 0) begin
      $display("BENCH FAIL tile stall seen");
      errors++;
    end
    if (((flags & FLAG_NAN_SEEN) != 0) != status[4]) begin
      $display("BENCH FAIL NaN flag %0d", status[4]);
      errors++;
    end

    $display("case %s: %0d retires, %0d beats, %0d cycles", case_name, retire_count,
             beats_received, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
