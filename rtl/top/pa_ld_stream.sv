// ============================================================================
// pa_ld_stream.sv : load stream, ring of slots and write buffer
// ============================================================================

module pa_ld_stream (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,

  // Load stream
  input  logic              ld_valid,
  input  logic [127:0]      ld_data,
  output logic              ld_ready,

  // Configuration and commands
  input  logic              cfg_ld_dest,
  input  logic [3:0]        cfg_ring_base,
  input  logic [4:0]        cfg_ring_slots,
  input  logic              cmd_ring_reset,
  input  logic              cmd_clear_errors,
  input  logic              cmd_prog_addr_load,
  input  logic [7:0]        cfg_prog_addr,
  output logic              err_prog_drop,

  // Instruction SRAM
  input  logic              run_busy,
  output logic              prog_write,
  output logic [7:0]        prog_addr,
  output logic [63:0]       prog_data,
  output logic              prog_queued,

  // Buffer SRAMs
  input  logic              sram_busy,
  output logic [1:0]        stream_write,
  output logic [1:0][1:0]   stream_pair,
  output logic [1:0][7:0]   stream_row,
  output logic [1:0][127:0] stream_data,

  // Sequencer
  input  logic              wait_take,
  input  logic              release_issued,
  output logic              slot_ready,
  output logic [3:0]        slot_first
);

  logic [1:0]        settle;
  logic              port_open;
  logic              beat_take;
  logic              ring_take;

  logic [4:0]        slot_limit;
  logic [3:0]        fill_slot;
  logic [5:0]        fill_beat;
  logic [4:0]        slots_occupied;
  logic [4:0]        slots_full;
  logic [4:0]        slots_waited;
  logic [3:0]        wait_slot;
  logic [1:0]        release_delay;
  logic              slot_start;
  logic              slot_complete;
  logic              release_apply;
  logic              ring_open;

  logic              skid_clock;
  logic              skid_valid;
  logic              skid_dest;
  logic [127:0]      skid_data;
  logic [7:0]        skid_row;
  logic [1:0]        skid_pair;
  logic              skid_last;
  logic              skid_move;
  logic              skid_free;
  logic              prog_drop;
  logic              prog_addr_load;

  logic [1:0]        buffer_valid;
  logic              buffer_head;
  logic              write_head;
  logic              write_second;
  logic [1:0]        buffer_last;
  logic              buffer_room;
  logic              buffer_push;
  logic              push_index;

  // ==========================================================================
  // Port gate
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign port_open = ~core_rst & (settle == 2'd3);

  // No beat is taken in the cycle that empties the ring, so every beat sees
  // one ring state and one base.
  assign ld_ready  = port_open & ~cmd_ring_reset & skid_free & (cfg_ld_dest | ring_open);
  assign beat_take = ld_valid & ld_ready;
  assign ring_take = beat_take & ~cfg_ld_dest;

  // ==========================================================================
  // Ring of slots
  // ==========================================================================

  assign slot_limit = (cfg_ring_slots > 5'd16) ? 5'd16 : cfg_ring_slots;

  assign slot_start    = ring_take & (fill_beat == 6'd0);
  assign slot_complete = |(stream_write & buffer_last);
  assign release_apply = release_delay[1] & (slots_waited != 5'd0);

  // The write buffer counts as full when both entries wait and neither is
  // written in this cycle.
  assign ring_open = (slot_limit != 5'd0) & buffer_room
                   & ~((fill_beat == 6'd0) & (slots_occupied >= slot_limit));

  assign slot_ready = slots_full != 5'd0;
  assign slot_first = cfg_ring_base + wait_slot;

  always_ff @(posedge core_clk) begin
    if (core_rst | cmd_ring_reset) begin
      fill_slot      <= 4'd0;
      fill_beat      <= 6'd0;
      slots_occupied <= 5'd0;
      slots_full     <= 5'd0;
      slots_waited   <= 5'd0;
      wait_slot      <= 4'd0;
      release_delay  <= 2'd0;
    end else begin
      release_delay  <= {release_delay[0], release_issued};
      slots_occupied <= slots_occupied + {4'd0, slot_start} - {4'd0, release_apply};
      slots_full     <= slots_full + {4'd0, slot_complete} - {4'd0, wait_take};
      slots_waited   <= slots_waited + {4'd0, wait_take} - {4'd0, release_apply};
      if (ring_take) begin
        fill_beat <= fill_beat + 6'd1;
      end
      if (ring_take & (fill_beat == 6'd63)) begin
        fill_slot <= ({1'b0, fill_slot} + 5'd1 == slot_limit) ? 4'd0 : fill_slot + 4'd1;
      end
      if (wait_take) begin
        wait_slot <= ({1'b0, wait_slot} + 5'd1 == slot_limit) ? 4'd0 : wait_slot + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  assign skid_move = skid_valid & (skid_dest | buffer_room);
  assign skid_free = ~skid_valid | skid_move;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= beat_take | (skid_valid & ~skid_move);
    end
  end

  // The skid registers load whenever the port is ready. A beat is then taken
  // only if ld_valid is high, and without one the skid is empty or being
  // emptied in this cycle, so what it loads is never read. The gate's enable
  // thus comes from registers alone and not from ld_valid, whose input
  // budget left the gate too little setup slack to be clocked as early as
  // the other port registers.
  cell_clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (ld_ready),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  // Beat j of a slot goes to SRAM pair j mod 4, row j div 4 of the slot.
  always_ff @(posedge skid_clock) begin
    skid_data <= ld_data;
    skid_dest <= cfg_ld_dest;
    skid_row  <= {cfg_ring_base + fill_slot, fill_beat[5:2]};
    skid_pair <= fill_beat[1:0];
  end

  // A ring reset keeps the queued beats but stops them from filling a slot.
  always_ff @(posedge core_clk) begin
    if (cmd_ring_reset) begin
      skid_last <= 1'b0;
    end else if (beat_take) begin
      skid_last <= ~cfg_ld_dest & (fill_beat == 6'd63);
    end
  end

  // ==========================================================================
  // Instruction SRAM beats
  // ==========================================================================

  assign prog_queued = skid_valid & skid_dest;
  assign prog_write  = prog_queued & ~run_busy;
  assign prog_drop   = prog_queued & run_busy;
  assign prog_data   = skid_data[63:0];

  // The pointer loads one cycle after the command, when the held address is
  // valid whether it changes with the pulse or at its end. In reset it
  // returns to the last PROG_ADDR written, which the crossing keeps through a
  // core reset alone.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      prog_addr_load <= 1'b0;
    end else begin
      prog_addr_load <= cmd_prog_addr_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | prog_addr_load) begin
      prog_addr <= cfg_prog_addr;
    end else if (prog_write) begin
      prog_addr <= prog_addr + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_prog_drop <= 1'b0;
    end else begin
      err_prog_drop <= (err_prog_drop & ~cmd_clear_errors) | prog_drop;
    end
  end

  // ==========================================================================
  // Stream write buffer
  // ==========================================================================

  // Both entries write in one free cycle when they target different SRAM
  // pairs, which consecutive beats always do. That keeps the buffer ahead of
  // the stream while row loads take the SRAM ports.
  assign write_head   = buffer_valid[buffer_head] & ~sram_busy;
  assign write_second = buffer_valid[~buffer_head] & ~sram_busy
                      & (stream_pair[~buffer_head] != stream_pair[buffer_head]);

  assign stream_write[0] = buffer_head ? write_second : write_head;
  assign stream_write[1] = buffer_head ? write_head : write_second;

  assign buffer_room = ~(&buffer_valid) | write_head;
  assign buffer_push = skid_move & ~skid_dest;
  assign push_index  = (buffer_valid[buffer_head] & ~buffer_valid[~buffer_head]) ? ~buffer_head : buffer_head;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      buffer_valid <= 2'd0;
      buffer_head  <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (buffer_push & (push_index == entry[0])) begin
          buffer_valid[entry] <= 1'b1;
        end else if (stream_write[entry]) begin
          buffer_valid[entry] <= 1'b0;
        end
      end
      if (write_head & ~write_second) begin
        buffer_head <= ~buffer_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic         entry_clock;
    logic [127:0] data;
    logic [7:0]   row;
    logic [1:0]   pair;

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (buffer_push & (push_index == 1'(entry))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= skid_data;
      row  <= skid_row;
      pair <= skid_pair;
    end

    assign stream_data[entry] = data;
    assign stream_row[entry]  = row;
    assign stream_pair[entry] = pair;
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (cmd_ring_reset) begin
        buffer_last[entry] <= 1'b0;
      end else if (buffer_push & (push_index == entry[0])) begin
        buffer_last[entry] <= skid_last;
      end
    end
  end

endmodule
