// ============================================================================
// pa_seq.sv : sequencer with instruction SRAM and issue register
// ============================================================================

module pa_seq (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // Commands and run status
  input  logic        cmd_start,
  input  logic        cmd_clear_errors,
  input  logic [7:0]  cfg_start_pc,
  output logic        run_busy,
  output logic        start_held,
  output logic        run_done,
  output logic        err_collide,

  // Program load
  input  logic        prog_write,
  input  logic [7:0]  prog_addr,
  input  logic [63:0] prog_data,
  input  logic        prog_queued,

  // Ring of slots
  input  logic        slot_ready,
  input  logic [3:0]  slot_first,
  output logic        wait_take,
  output logic        release_issued,

  // Store FIFO and buffer SRAM port
  input  logic        fifo_pop,
  output logic        sram_busy,

  // Issue register
  output logic        ir_issued,
  output logic [5:0]  ir_row_a,
  output logic [5:0]  ir_row_b,
  output logic [5:0]  ir_row_d,
  output logic        ir_d_en,
  output logic [1:0]  ir_d_sel,
  output logic        ir_mask_use,
  output logic [2:0]  ir_alu,
  output logic [1:0]  ir_cin,
  output logic [1:0]  ir_state,
  output logic [5:0]  ir_row_w,
  output logic        ir_w_en,
  output logic [5:0]  ir_row_r,
  output logic        ir_r_en,
  output logic        ir_red_en,
  output logic        ir_red_shift,
  output logic        ir_red_sub,
  output logic        ir_red_end,
  output logic [7:0]  ir_load_row,
  output logic [7:0]  ir_store_row,
  output logic        ir_store_sram,
  output logic        ir_store_stream,
  output logic [2:0]  ir_fifo_index
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [3:0] OP_HALT      = 4'd1;
  localparam logic [3:0] OP_SET_LD    = 4'd2;
  localparam logic [3:0] OP_SET_ST    = 4'd3;
  localparam logic [3:0] OP_SET_BASE  = 4'd4;
  localparam logic [3:0] OP_LOOP      = 4'd5;
  localparam logic [3:0] OP_SET_LOOP  = 4'd6;
  localparam logic [3:0] OP_WAIT      = 4'd7;
  localparam logic [3:0] OP_RELEASE   = 4'd8;

  // The last word before HALT writes its sum beat ten edges after HALT issues.
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  localparam logic [3:0] FIFO_DEPTH   = 4'd8;

  // AND leaves every carry alone, so an idle cycle between the words of a
  // multi-row add does not disturb it.
  localparam logic [2:0] ALU_IDLE     = 3'd2;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic        running;
  logic        start_pending;
  logic        start_accept;
  logic [3:0]  drain_count;

  logic [7:0]  fetch_pc;
  logic        fetch;
  logic [7:0]  fetch_addr;
  logic        read_valid;
  // Bit 62 is reserved in both word kinds and is never decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  logic [63:0] next_word;
  logic [63:0] queue_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        next_valid;
  logic        queue_valid;
  logic        next_clock;
  logic        word_clock;
  logic        issue_clock;

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;

  logic        word_valid;
  logic [59:0] word;
  logic        word_compute;
  logic        word_halt;
  logic        word_set_load;
  logic        word_set_store;
  logic        word_set_base;
  logic        word_loop;
  logic        word_set_loop;
  logic        word_wait;
  logic        word_release;
  logic [5:0]  word_count;
  logic        word_first;
  logic        word_last;
  logic        word_free;

  logic        need_sum;
  logic        need_rows;
  logic [2:0]  need_beats;
  logic [3:0]  issue_beats;
  logic        fifo_short;
  logic        load_hazard;
  logic        wait_hazard;
  logic        issue;
  logic        issue_compute;
  logic        finish;
  logic        loop_taken;
  logic        redirect;
  logic        stop;

  logic [5:0]  compute_base;
  logic [5:0]  load_base;
  logic [15:0] loop_count;
  logic [7:0]  load_row;
  logic [7:0]  store_row;
  logic [3:0]  fifo_reserved;
  logic [2:0]  fifo_write;

  logic        ir_release;
  logic        load_next;
  logic [3:0]  store_delay;

  // ==========================================================================
  // Run control
  // ==========================================================================

  assign start_accept = (cmd_start | start_pending) & ~run_busy & ~prog_queued;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= (cmd_start | start_pending) & ~run_busy & ~start_accept;
    end
  end

  // a START that waits for the load stream's instruction beats is pending
  assign start_held = start_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_busy    <= 1'b0;
      running     <= 1'b0;
      run_done    <= 1'b0;
      drain_count <= 4'd0;
    end else begin
      run_done <= 1'b0;
      if (start_accept) begin
        run_busy <= 1'b1;
        running  <= 1'b1;
      end
      if (stop) begin
        running     <= 1'b0;
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
      if (drain_count == 4'd1) begin
        run_busy <= 1'b0;
        run_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Instruction SRAM
  // ==========================================================================

  // Program writes come only while the sequencer is idle, so they never meet
  // a fetch.
  assign sram_ce   = fetch | prog_write;
  assign sram_we   = prog_write;
  assign sram_addr = prog_write ? prog_addr : fetch_addr;

  sram_256x64 u_sram (
    .rd_out  (read_data),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (prog_data),
    .clk     (core_clk),
    .ce_in   (sram_ce)
  );

  // ==========================================================================
  // Fetch queue
  // ==========================================================================

  // At most one word waits beyond the word register, either in the SRAM
  // output or in next_word. A fetch is made only when that place will be free,
  // because rd_out is lost one cycle after it is read.
  assign queue_valid = next_valid | read_valid;
  assign queue_word  = next_valid ? next_word : read_data;

  assign fetch      = running & ~stop & (redirect | word_free | ~queue_valid);
  assign fetch_addr = redirect ? word[7:0] : fetch_pc;

  always_ff @(posedge core_clk) begin
    if (start_accept) begin
      fetch_pc <= cfg_start_pc;
    end else if (fetch) begin
      fetch_pc <= fetch_addr + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      next_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= fetch;
      if (~running | redirect | stop) begin
        next_valid <= 1'b0;
        word_valid <= 1'b0;
      end else if (word_free) begin
        next_valid <= 1'b0;
        word_valid <= queue_valid;
      end else if (read_valid) begin
        next_valid <= 1'b1;
      end
    end
  end

  cell_clock_gate u_next_gate (
    .clock       (core_clk),
    .enable      (read_valid & ~word_free),
    .scan_en     (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_word <= read_data;
  end

  // ==========================================================================
  // Word register
  // ==========================================================================

  cell_clock_gate u_word_gate (
    .clock       (core_clk),
    .enable      (word_free & queue_valid),
    .scan_en     (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word           <= queue_word[59:0];
    word_compute   <= ~queue_word[63];
    word_halt      <= queue_word[63] & (queue_word[61:58] == OP_HALT);
    word_set_load  <= queue_word[63] & (queue_word[61:58] == OP_SET_LD);
    word_set_store <= queue_word[63] & (queue_word[61:58] == OP_SET_ST);
    word_set_base  <= queue_word[63] & (queue_word[61:58] == OP_SET_BASE);
    word_loop      <= queue_word[63] & (queue_word[61:58] == OP_LOOP);
    word_set_loop  <= queue_word[63] & (queue_word[61:58] == OP_SET_LOOP);
    word_wait      <= queue_word[63] & (queue_word[61:58] == OP_WAIT);
    word_release   <= queue_word[63] & (queue_word[61:58] == OP_RELEASE);
  end

  always_ff @(posedge core_clk) begin
    if (word_free) begin
      word_count <= 6'd0;
    end else if (issue) begin
      word_count <= word_count + 6'd1;
    end
  end

  assign word_first = word_count == 6'd0;
  assign word_last  = ~word_compute | (word_count == word[53:48]);
  assign word_free  = ~word_valid | (finish & ~loop_taken & ~word_halt);

  // ==========================================================================
  // Issue interlocks
  // ==========================================================================

  assign need_sum    = word_compute & word[47] & word_last;
  assign need_rows   = word_compute & (word[43:42] == 2'd2);
  assign need_beats  = {need_rows, 1'b0, need_sum};
  assign fifo_short  = ({1'b0, need_beats} + fifo_reserved) > FIFO_DEPTH;

  // A row store writes its SRAM at edge 5 and a row load reads at edge 2, so
  // a load waits until three cycles have passed since the last store.
  assign load_hazard = word_compute & word[35] & (ir_store_sram | store_delay[0] | store_delay[1]);

  assign wait_hazard = word_wait & ~slot_ready;

  assign issue         = running & word_valid & ~fifo_short & ~load_hazard & ~wait_hazard;
  assign issue_compute = issue & word_compute;
  assign finish        = issue & word_last;
  assign loop_taken    = word_loop & (loop_count != 16'd0);
  assign redirect      = finish & loop_taken;
  assign stop          = finish & word_halt;

  assign wait_take      = issue & word_wait;
  assign release_issued = ir_release;

  // ==========================================================================
  // Sequencer registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (start_accept) begin
      compute_base <= 6'd0;
      load_base    <= 6'd0;
      loop_count   <= 16'd0;
      load_row     <= 8'd0;
      store_row    <= 8'd0;
    end else if (issue) begin
      if (word_set_base) begin
        compute_base <= word[5:0];
        load_base    <= word[13:8];
      end
      if (loop_taken) begin
        compute_base <= compute_base ^ word[21:16];
        load_base    <= load_base ^ word[29:24];
        loop_count   <= loop_count - 16'd1;
      end
      if (word_set_loop) begin
        loop_count <= word[15:0];
      end
      if (word_set_load) begin
        load_row <= word[7:0];
      end
      if (word_wait) begin
        load_row <= {slot_first, 4'd0};
      end
      if (word_compute & word[35]) begin
        load_row <= load_row + 8'd1;
      end
      if (word_set_store) begin
        store_row <= word[7:0];
      end
      if (word_compute & (word[43:42] == 2'd1)) begin
        store_row <= store_row + 8'd1;
      end
    end
  end

  // Store FIFO room
  assign issue_beats = issue ? {1'b0, need_beats} : 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_reserved <= 4'd0;
      fifo_write    <= 3'd0;
    end else begin
      fifo_reserved <= fifo_reserved + issue_beats - {3'd0, fifo_pop};
      fifo_write    <= fifo_write + issue_beats[2:0];
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  function automatic logic [5:0] stepped(input logic [5:0] row, input logic [1:0] step,
                                         input logic [5:0] count);
    case (step)
      2'd1:    stepped = row + count;
      2'd2:    stepped = row - count;
      default: stepped = row;
    endcase
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ir_issued       <= 1'b0;
      ir_d_en         <= 1'b0;
      ir_d_sel        <= 2'd0;
      ir_mask_use     <= 1'b0;
      ir_alu          <= ALU_IDLE;
      ir_cin          <= 2'd0;
      ir_state        <= 2'd0;
      ir_w_en         <= 1'b0;
      ir_r_en         <= 1'b0;
      ir_red_en       <= 1'b0;
      ir_red_shift    <= 1'b0;
      ir_red_sub      <= 1'b0;
      ir_red_end      <= 1'b0;
      ir_store_sram   <= 1'b0;
      ir_store_stream <= 1'b0;
      ir_release      <= 1'b0;
    end else begin
      ir_issued       <= issue_compute;
      ir_d_en         <= issue_compute & word[18];
      ir_d_sel        <= issue_compute ? word[20:19] : 2'd0;
      ir_mask_use     <= issue_compute & word[21];
      ir_alu          <= issue_compute ? word[24:22] : ALU_IDLE;
      ir_cin          <= issue_compute ? word[26:25] : 2'd0;
      ir_state        <= issue_compute ? word[28:27] : 2'd0;
      ir_w_en         <= issue_compute & word[35];
      ir_r_en         <= issue_compute & ((word[43:42] == 2'd1) | (word[43:42] == 2'd2));
      ir_red_en       <= issue_compute & word[44];
      ir_red_shift    <= issue_compute & word[45] & word_first;
      ir_red_sub      <= issue_compute & word[46];
      ir_red_end      <= issue_compute & need_sum;
      ir_store_sram   <= issue_compute & (word[43:42] == 2'd1);
      ir_store_stream <= issue_compute & need_rows;
      ir_release      <= issue & word_release;
    end
  end

  // Rows and addresses hold between issues to save toggling in the tiles.
  cell_clock_gate u_issue_gate (
    .clock       (core_clk),
    .enable      (issue_compute),
    .scan_en     (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    ir_row_a      <= stepped(word[5:0], word[55:54], word_count) + compute_base;
    ir_row_b      <= stepped(word[11:6], word[57:56], word_count) + compute_base;
    ir_row_d      <= stepped(word[17:12], word[59:58], word_count) + compute_base;
    ir_row_w      <= word[34:29] + word_count + load_base;
    ir_row_r      <= word[41:36] + word_count + compute_base;
    ir_load_row   <= load_row;
    ir_store_row  <= store_row;
    ir_fifo_index <= fifo_write;
  end

  // ==========================================================================
  // Buffer SRAM schedule
  // ==========================================================================

  // Loads use the port in the cycle before edge 2, stores before edge 5.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_next   <= 1'b0;
      store_delay <= 4'd0;
    end else begin
      load_next   <= ir_w_en;
      store_delay <= {store_delay[2:0], ir_store_sram};
    end
  end

  assign sram_busy = load_next | store_delay[3];

  // ==========================================================================
  // Errors
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_collide <= 1'b0;
    end else begin
      err_collide <= (err_collide & ~cmd_clear_errors) | (ir_d_en & ir_w_en & (ir_row_d == ir_row_w));
    end
  end

endmodule
