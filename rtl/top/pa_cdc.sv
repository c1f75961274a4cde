// ============================================================================
// pa_cdc.sv : command and status crossings between fabric and core
// ============================================================================

module pa_cdc (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        cmd_send,
  input  logic [2:0]  cmd_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cmd_ack,
  output logic        core_reset_seen,
  output logic        core_busy_seen,
  output logic        done_seen,
  output logic        err_collide_seen,
  output logic        err_prog_drop_seen,
  output logic [15:0] sums_seen,

  output logic        cmd_start,
  output logic        cmd_ring_reset,
  output logic        cmd_clear_errors,
  output logic [7:0]  cfg_start_pc,
  output logic        cfg_ld_dest,
  output logic [3:0]  cfg_ring_base,
  output logic [4:0]  cfg_ring_slots,
  output logic        cmd_prog_addr_load,
  output logic [7:0]  cfg_prog_addr,
  input  logic        run_busy,
  input  logic        start_held,
  input  logic        run_done,
  input  logic        err_collide,
  input  logic        err_prog_drop,
  input  logic [15:0] sum_count
);

  localparam logic [2:0] INDEX_CTRL      = 3'd0;
  localparam logic [2:0] INDEX_START_PC  = 3'd1;
  localparam logic [2:0] INDEX_LD_DEST   = 3'd2;
  localparam logic [2:0] INDEX_PROG_ADDR = 3'd3;
  localparam logic [2:0] INDEX_RING      = 3'd4;

  localparam logic [4:0] MAXIMUM_SLOTS   = 5'd16;

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Request toggle and held command
  // ---------------------------------------------------------------------------

  logic       request;
  logic       fabric_reset_held;
  logic [2:0] held_index;
  logic [8:0] held_data;

  always_ff @(posedge fabric_clk) begin
    fabric_reset_held <= ~fabric_rst_n;
  end

  // The toggle is cleared one edge into a fabric reset, so the core has seen
  // the reset through its synchronizer before the change can reach it.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n && fabric_reset_held) begin
      request <= 1'b0;
    end else if (cmd_send) begin
      request <= ~request;
    end
  end

  // no reset, so a fabric reset never changes a command in flight
  always_ff @(posedge fabric_clk) begin
    if (cmd_send) begin
      held_index <= cmd_index;
      held_data  <= cmd_data[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronizers into the fabric
  // ---------------------------------------------------------------------------

  logic        acknowledge;
  logic        done_toggle;
  logic        core_busy;
  logic        core_collide;
  logic        core_prog_drop;
  logic [15:0] sum_gray;

  logic        acknowledge_sync;
  logic        done_sync;
  logic        core_reset_sync;
  logic [15:0] sum_gray_sync;

  cell_sync acknowledge_sync_cell (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cell_sync done_sync_cell (
    .clk (fabric_clk),
    .d   (done_toggle),
    .q   (done_sync)
  );

  cell_sync core_reset_sync_cell (
    .clk (fabric_clk),
    .d   (core_rst),
    .q   (core_reset_sync)
  );

  cell_sync busy_sync_cell (
    .clk (fabric_clk),
    .d   (core_busy),
    .q   (core_busy_seen)
  );

  // Each sticky error is one bit that rises once and falls only on a clear
  // or a reset, so a late sample shows an earlier value and never a false one.
  cell_sync collide_sync_cell (
    .clk (fabric_clk),
    .d   (core_collide),
    .q   (err_collide_seen)
  );

  cell_sync prog_drop_sync_cell (
    .clk (fabric_clk),
    .d   (core_prog_drop),
    .q   (err_prog_drop_seen)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sum_sync
    cell_sync sum_sync_cell (
      .clk (fabric_clk),
      .d   (sum_gray[bit_index]),
      .q   (sum_gray_sync[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Reset views
  // ---------------------------------------------------------------------------

  logic [1:0] core_reset_hold;
  logic [1:0] fabric_settle;
  logic       fabric_follow;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      core_reset_hold <= 2'd0;
    end else if (core_reset_sync) begin
      core_reset_hold <= 2'd3;
    end else if (core_reset_hold != 2'd0) begin
      core_reset_hold <= core_reset_hold - 2'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_settle <= 2'd3;
    end else if (fabric_settle != 2'd0) begin
      fabric_settle <= fabric_settle - 2'd1;
    end
  end

  assign core_reset_seen = core_reset_sync | (core_reset_hold != 2'd0);
  assign fabric_follow   = ~fabric_rst_n | (fabric_settle != 2'd0) | core_reset_seen;

  // ---------------------------------------------------------------------------
  // Toggle edges
  // ---------------------------------------------------------------------------

  // The last-seen copies always follow their synchronizers, and an edge is
  // dropped while either side is in reset or has just left it.
  logic acknowledge_last;
  logic done_last;

  always_ff @(posedge fabric_clk) begin
    acknowledge_last <= acknowledge_sync;
    done_last        <= done_sync;
  end

  assign cmd_ack   = (acknowledge_sync ^ acknowledge_last) & ~fabric_follow;
  assign done_seen = (done_sync ^ done_last) & ~fabric_follow;

  // ---------------------------------------------------------------------------
  // Sum count from Gray code
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : sum_binary
    assign sums_seen[bit_index] = ^sum_gray_sync[15:bit_index];
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Synchronizers into the core
  // ---------------------------------------------------------------------------

  logic fabric_alive;
  logic request_sync;

  cell_sync fabric_reset_sync_cell (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_alive)
  );

  cell_sync request_sync_cell (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Reset views
  // ---------------------------------------------------------------------------

  logic [1:0] core_settle;
  logic       core_follow;
  logic       core_reset_held;
  logic       toggle_reset;
  logic       both_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst || !fabric_alive) begin
      core_settle <= 2'd3;
    end else if (core_settle != 2'd0) begin
      core_settle <= core_settle - 2'd1;
    end
  end

  assign core_follow = core_rst | ~fabric_alive | (core_settle != 2'd0);

  always_ff @(posedge core_clk) begin
    core_reset_held <= core_rst;
  end

  // Toggles back to the fabric are cleared one edge into a core reset, so the
  // fabric sees the reset before the change.
  assign toggle_reset = core_rst & core_reset_held;

  // The configuration survives either reset alone. It returns to the
  // read-back reset values only when both domains are in reset together.
  assign both_reset = core_rst & ~fabric_alive;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  logic       request_last;
  logic       take;
  logic       taken;
  logic       execute;
  logic [2:0] command_index;
  logic [8:0] command_data;

  always_ff @(posedge core_clk) begin
    request_last <= request_sync;
  end

  assign take = (request_sync ^ request_last) & ~core_follow;

  // qualified crossing: held command sampled on the synchronized toggle edge
  always_ff @(posedge core_clk) begin
    if (take) begin
      command_index <= held_index;
      command_data  <= held_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  assign execute = taken & ~core_rst;

  // ---------------------------------------------------------------------------
  // Command pulses
  // ---------------------------------------------------------------------------

  logic is_ctrl;
  logic is_ring;

  assign is_ctrl = command_index == INDEX_CTRL;
  assign is_ring = command_index == INDEX_RING;

  // CTRL bits leave in one cycle. CLEAR_ERRORS, RING_RESET and START act on
  // separate state (sticky errors, ring, sequencer), so together they have
  // the effect of the order CLEAR_ERRORS, RING_RESET, START.
  //
  // The pulses are gated by core_rst after the capture register, so a pulse
  // is never seen in a reset cycle, where the receiving unit would drop it
  // while the acknowledge still flipped.
  assign cmd_start          = execute & is_ctrl & command_data[0];
  assign cmd_ring_reset     = execute & ((is_ctrl & command_data[1]) | is_ring);
  assign cmd_clear_errors   = execute & is_ctrl & command_data[2];
  assign cmd_prog_addr_load = execute & (command_index == INDEX_PROG_ADDR);

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [4:0] ring_slots;

  assign ring_slots = (command_data[8:4] > MAXIMUM_SLOTS) ? MAXIMUM_SLOTS : command_data[8:4];

  always_ff @(posedge core_clk) begin
    if (both_reset) begin
      cfg_start_pc   <= 8'd0;
      cfg_ld_dest    <= 1'b0;
      cfg_ring_base  <= 4'd0;
      cfg_ring_slots <= 5'd0;
      cfg_prog_addr  <= 8'd0;
    end else if (execute) begin
      case (command_index)
        INDEX_START_PC: begin
          cfg_start_pc <= command_data[7:0];
        end
        INDEX_LD_DEST: begin
          cfg_ld_dest <= command_data[0];
        end
        INDEX_PROG_ADDR: begin
          cfg_prog_addr <= command_data[7:0];
        end
        INDEX_RING: begin
          cfg_ring_base  <= command_data[3:0];
          cfg_ring_slots <= ring_slots;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  // flips exactly when a command takes effect
  always_ff @(posedge core_clk) begin
    if (toggle_reset) begin
      acknowledge <= 1'b0;
    end else if (execute) begin
      acknowledge <= ~acknowledge;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [1:0] done_delay;

  always_ff @(posedge core_clk) begin
    if (toggle_reset) begin
      done_toggle <= 1'b0;
    end else if (run_done) begin
      done_toggle <= ~done_toggle;
    end
  end

  // Busy covers a START held in the core as well as a run that has begun.
  // It is held three edges past the done toggle, so the fabric never sees
  // the core idle before it has seen the done edge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_delay <= 2'd0;
      core_busy  <= 1'b0;
    end else begin
      done_delay <= {done_delay[0], run_done};
      core_busy  <= start_held | run_busy | run_done | (done_delay != 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_collide   <= 1'b0;
      core_prog_drop <= 1'b0;
      sum_gray       <= 16'd0;
    end else begin
      core_collide   <= err_collide;
      core_prog_drop <= err_prog_drop;
      sum_gray       <= sum_count ^ (sum_count >> 1);
    end
  end

endmodule
