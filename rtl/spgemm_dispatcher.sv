// ============================================================================
// spgemm_dispatcher.sv : ingress port, packet checks, slot and entry state
// ============================================================================

module spgemm_dispatcher (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [255:0]       in_data,
  input  logic               in_last,

  input  logic [3:0]         retire,

  output logic [3:0]         decode_valid,
  output logic [1:0]         decode_op,
  output logic [5:0]         decode_addr,
  output logic               decode_full,
  output logic [255:0]       decode_data,

  output logic [31:0]        slot_a_state,
  output logic [31:0]        slot_b_state,
  output logic [31:0]        dispatch_state,
  output logic [3:0]         error_event,
  output logic               packet_event
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] SLOT_EMPTY           = 2'd0;
  localparam logic [1:0] SLOT_LOADED          = 2'd1;
  localparam logic [1:0] SLOT_RELEASE_PENDING = 2'd2;

  localparam logic [1:0] OPCODE_COMPUTE       = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED      = 2'd3;

  localparam logic [1:0] OP_COMMAND           = 2'd2;

  localparam logic [2:0] QUEUE_ENTRIES        = 3'd4;

  typedef enum logic [1:0] {
    PACKET_HEADER,
    PACKET_VALUES,
    PACKET_DROP,
    PACKET_COMMAND_WAIT
  } packet_state_t;

  // ==========================================================================
  // State
  // ==========================================================================

  packet_state_t        packet_state;
  packet_state_t        packet_state_next;

  logic                 in_ready_q;
  logic                 ingress_enable;
  logic                 slot_wait_q;

  logic [3:0][3:0][1:0] slot_a;
  logic [3:0][3:0][1:0] slot_b;
  logic [3:0][2:0]      free_entries;
  logic [3:0]           tile_open;

  logic [1:0]           load_engine;
  logic                 load_bank;
  logic [1:0]           load_slot;
  logic [15:0]          load_full;
  logic [3:0]           load_count;

  logic                 port_clk;
  logic [255:0]         port_data;
  logic                 port_write;
  logic                 port_command;
  logic [1:0]           port_engine;
  logic                 port_bank;
  logic [5:0]           port_addr;
  logic                 port_full;

  logic [3:0][5:0]      head_release;

  // ==========================================================================
  // Header fields on the port
  // ==========================================================================

  logic [1:0] header_opcode;
  logic [1:0] header_engine;
  logic [1:0] header_slot_a;
  logic [1:0] header_slot_b;
  logic       header_first;
  logic       header_last;

  assign header_opcode = in_data[1:0];
  assign header_engine = in_data[3:2];
  assign header_slot_a = in_data[5:4];
  assign header_slot_b = in_data[7:6];
  assign header_first  = in_data[8];
  assign header_last   = in_data[9];

  // ==========================================================================
  // Packet checks
  // ==========================================================================

  logic       take;
  logic       header_taken;
  logic       value_taken;
  logic       drop_taken;
  logic       is_load;
  logic       is_compute;
  logic       is_reserved;
  logic [1:0] load_target_state;
  logic [1:0] held_target_state;
  logic       compute_slots_loaded;
  logic       compute_in_order;
  logic       last_value;

  logic       error_opcode;
  logic       error_length;
  logic       error_slot;
  logic       error_sequence;
  logic       load_accepted;
  logic       load_complete;
  logic       compute_accepted;

  assign take         = in_valid && in_ready;
  assign header_taken = take && packet_state == PACKET_HEADER;
  assign value_taken  = take && packet_state == PACKET_VALUES;
  assign drop_taken   = take && packet_state == PACKET_DROP;

  assign is_load     = !header_opcode[1];
  assign is_compute  = header_opcode == OPCODE_COMPUTE;
  assign is_reserved = header_opcode == OPCODE_RESERVED;

  assign load_target_state    = header_opcode[0] ? slot_b[header_engine][header_slot_a]
                                                 : slot_a[header_engine][header_slot_a];
  assign held_target_state    = load_bank ? slot_b[load_engine][load_slot]
                                          : slot_a[load_engine][load_slot];
  assign compute_slots_loaded = slot_a[header_engine][header_slot_a] == SLOT_LOADED
                             && slot_b[header_engine][header_slot_b] == SLOT_LOADED;
  assign compute_in_order     = header_first != tile_open[header_engine];
  assign last_value           = load_count == 4'd15;

  assign error_opcode   = header_taken && is_reserved;
  assign error_length   = (header_taken && is_load && in_last)
                       || (header_taken && is_compute && !in_last)
                       || (value_taken && in_last != last_value);
  assign error_slot     = header_taken && ((is_load && !in_last && load_target_state == SLOT_LOADED)
                                        || (is_compute && in_last && !compute_slots_loaded));
  assign error_sequence = header_taken && is_compute && in_last && compute_slots_loaded
                       && !compute_in_order;

  assign load_accepted    = header_taken && is_load && !in_last && load_target_state != SLOT_LOADED;
  assign load_complete    = value_taken && last_value && in_last;
  assign compute_accepted = header_taken && is_compute && in_last && compute_slots_loaded
                         && compute_in_order;

  // ==========================================================================
  // Command send
  // ==========================================================================

  // A COMPUTE that finds a free entry is sent at the edge that takes it. One
  // that must wait is sent later from the port register, which holds its
  // header because no beat is taken while it waits.
  logic [7:0]  send_fields;
  logic        send_immediate;
  logic        send_deferred;
  logic        send;
  logic [1:0]  send_engine;
  logic [5:0]  send_release;

  assign send_fields    = packet_state == PACKET_COMMAND_WAIT ? {port_data[11:10], port_data[7:2]}
                                                               : {in_data[11:10], in_data[7:2]};
  assign send_engine    = send_fields[1:0];
  assign send_release   = {send_fields[7], send_fields[5:4], send_fields[6], send_fields[3:2]};
  assign send_immediate = compute_accepted && free_entries[header_engine] != 3'd0;
  assign send_deferred  = packet_state == PACKET_COMMAND_WAIT && free_entries[port_data[3:2]] != 3'd0;
  assign send           = send_immediate || send_deferred;

  // ==========================================================================
  // Next packet state and stall decision
  // ==========================================================================

  logic slot_wait_next;
  logic entry_wait_next;

  always_comb begin
    packet_state_next = packet_state;

    case (packet_state)
      PACKET_HEADER: begin
        if (header_taken) begin
          if (load_accepted) begin
            packet_state_next = PACKET_VALUES;
          end else if (compute_accepted && !send_immediate) begin
            packet_state_next = PACKET_COMMAND_WAIT;
          end else if (!in_last) begin
            packet_state_next = PACKET_DROP;
          end
        end
      end

      PACKET_VALUES: begin
        if (value_taken && last_value && !in_last) begin
          packet_state_next = PACKET_DROP;
        end else if (value_taken && in_last) begin
          packet_state_next = PACKET_HEADER;
        end
      end

      PACKET_DROP: begin
        if (drop_taken && in_last) begin
          packet_state_next = PACKET_HEADER;
        end
      end

      default: begin
        if (send_deferred) begin
          packet_state_next = PACKET_HEADER;
        end
      end
    endcase
  end

  // The ready for the beat after a header comes from the header on the port.
  // The slot state is taken before this edge's releases, so a LOAD meeting a
  // release in the same cycle waits one cycle more.
  assign slot_wait_next  = (load_accepted && load_target_state == SLOT_RELEASE_PENDING)
                        || (packet_state == PACKET_VALUES && !value_taken && load_count == 4'd0
                            && held_target_state == SLOT_RELEASE_PENDING);
  assign entry_wait_next = packet_state_next == PACKET_COMMAND_WAIT;

  always_ff @(posedge clk) begin
    ingress_enable <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= PACKET_HEADER;
      in_ready_q   <= 1'b0;
      slot_wait_q  <= 1'b0;
    end else begin
      packet_state <= packet_state_next;
      in_ready_q   <= ingress_enable && !slot_wait_next && !entry_wait_next;
      slot_wait_q  <= slot_wait_next;
    end
  end

  assign in_ready = in_ready_q && rst_n;

  // ==========================================================================
  // LOAD tracking
  // ==========================================================================

  // These fields are read only in PACKET_VALUES, which load_accepted enters,
  // so they need no reset.
  always_ff @(posedge clk) begin
    if (load_accepted) begin
      load_engine <= header_engine;
      load_bank   <= header_opcode[0];
      load_slot   <= header_slot_a;
      load_full   <= in_data[31:16];
      load_count  <= '0;
    end else if (value_taken) begin
      load_count  <= load_count + 4'd1;
    end
  end

  // ==========================================================================
  // Slot states, command entries and open tiles
  // ==========================================================================

  logic [3:0] release_pop;

  assign release_pop = retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_a       <= '0;
      slot_b       <= '0;
      free_entries <= {4{QUEUE_ENTRIES}};
      tile_open    <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 4; s++) begin
          if (release_pop[e] && head_release[e][2] && head_release[e][1:0] == 2'(s)) begin
            slot_a[e][s] <= SLOT_EMPTY;
          end

          if (release_pop[e] && head_release[e][5] && head_release[e][4:3] == 2'(s)) begin
            slot_b[e][s] <= SLOT_EMPTY;
          end

          if (send && send_engine == 2'(e) && send_release[2] && send_release[1:0] == 2'(s)) begin
            slot_a[e][s] <= SLOT_RELEASE_PENDING;
          end

          if (send && send_engine == 2'(e) && send_release[5] && send_release[4:3] == 2'(s)) begin
            slot_b[e][s] <= SLOT_RELEASE_PENDING;
          end

          if (load_complete && load_engine == 2'(e) && load_slot == 2'(s) && !load_bank) begin
            slot_a[e][s] <= SLOT_LOADED;
          end

          if (load_complete && load_engine == 2'(e) && load_slot == 2'(s) && load_bank) begin
            slot_b[e][s] <= SLOT_LOADED;
          end
        end

        free_entries[e] <= free_entries[e]
                         - 3'(send && send_engine == 2'(e))
                         + 3'(retire[e]);

        if (compute_accepted && header_engine == 2'(e)) begin
          tile_open[e] <= !header_last;
        end
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_release
    spgemm_release_fifo u_release_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (send && send_engine == 2'(e)),
      .push_release (send_release),
      .pop          (release_pop[e]),
      .head_release (head_release[e])
    );
  end

  // ==========================================================================
  // Port register (edge 0)
  // ==========================================================================

  spgemm_clock_gate u_port_clock_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write   <= 1'b0;
      port_command <= 1'b0;
    end else begin
      port_write   <= value_taken;
      port_command <= send;
    end
  end

  // beat fields, qualified by port_write and port_command
  always_ff @(posedge clk) begin
    port_engine <= send ? send_engine : load_engine;
    port_bank   <= load_bank;
    port_addr   <= {load_slot, load_count};
    port_full   <= load_full[load_count];
  end

  // ==========================================================================
  // Decode register (edge 1)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        decode_valid[e] <= (port_write || port_command) && port_engine == 2'(e);
      end
    end
  end

  // Fields and wide data carry no reset, since decode_valid qualifies them.
  always_ff @(posedge clk) begin
    decode_op   <= port_command ? OP_COMMAND : {1'b0, port_bank};
    decode_addr <= port_addr;
    decode_full <= port_full;
    decode_data <= port_data;
  end

  // ==========================================================================
  // Events and register views
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event  <= '0;
      packet_event <= 1'b0;
    end else begin
      error_event  <= {error_sequence, error_slot, error_length, error_opcode};
      packet_event <= load_complete || compute_accepted;
    end
  end

  assign slot_a_state = slot_a;
  assign slot_b_state = slot_b;

  always_comb begin
    dispatch_state = '0;

    for (int e = 0; e < 4; e++) begin
      dispatch_state[4*e +: 3] = free_entries[e];
      dispatch_state[16 + e]   = tile_open[e];
    end

    dispatch_state[20] = in_ready;
    dispatch_state[21] = slot_wait_q;
    dispatch_state[22] = packet_state == PACKET_COMMAND_WAIT;
    dispatch_state[23] = packet_state == PACKET_DROP;
  end

endmodule
