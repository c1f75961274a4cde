// ============================================================================
// murrelet_pa.sv : murrelet-pa top level
// ============================================================================

module murrelet_pa (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Load stream
  input  logic         ld_valid,
  input  logic [127:0] ld_data,
  output logic         ld_ready,

  // Store stream
  output logic         st_valid,
  output logic [127:0] st_data,
  input  logic         st_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Resets
  logic                core_rst;
  logic [7:0]          tile_rst;

  // Host side of the crossings
  logic                cmd_send;
  logic [2:0]          cmd_index;
  logic [31:0]         cmd_data;
  logic                cmd_ack;
  logic                core_reset_seen;
  logic                core_busy_seen;
  logic                done_seen;
  logic                err_collide_seen;
  logic                err_prog_drop_seen;
  logic [15:0]         sums_seen;

  // Core side of the crossings
  logic                cmd_start;
  logic                cmd_ring_reset;
  logic                cmd_clear_errors;
  logic [7:0]          cfg_start_pc;
  logic                cfg_ld_dest;
  logic [3:0]          cfg_ring_base;
  logic [4:0]          cfg_ring_slots;
  logic                cmd_prog_addr_load;
  logic [7:0]          cfg_prog_addr;
  logic                run_busy;
  logic                start_held;
  logic                run_done;
  logic                err_collide;
  logic                err_prog_drop;
  logic [15:0]         sum_count;

  // Sequencer and load stream
  logic                prog_write;
  logic [7:0]          prog_addr;
  logic [63:0]         prog_data;
  logic                prog_queued;
  logic                slot_ready;
  logic [3:0]          slot_first;
  logic                wait_take;
  logic                release_issued;
  logic                fifo_pop;
  logic                sram_busy;
  logic [1:0]          stream_write;
  logic [1:0][1:0]     stream_pair;
  logic [1:0][7:0]     stream_row;
  logic [1:0][127:0]   stream_data;

  // Issue register
  logic                ir_issued;
  logic [5:0]          ir_row_a;
  logic [5:0]          ir_row_b;
  logic [5:0]          ir_row_d;
  logic                ir_d_en;
  logic [1:0]          ir_d_sel;
  logic                ir_mask_use;
  logic [2:0]          ir_alu;
  logic [1:0]          ir_cin;
  logic [1:0]          ir_state;
  logic [5:0]          ir_row_w;
  logic                ir_w_en;
  logic [5:0]          ir_row_r;
  logic                ir_r_en;
  logic                ir_red_en;
  logic                ir_red_shift;
  logic                ir_red_sub;
  logic                ir_red_end;
  logic [7:0]          ir_load_row;
  logic [7:0]          ir_store_row;
  logic                ir_store_sram;
  logic                ir_store_stream;
  logic [2:0]          ir_fifo_index;

  // Column zones
  logic [3:0][5:0]     zone_row_a;
  logic [3:0][5:0]     zone_row_b;
  logic [3:0][5:0]     zone_row_d;
  logic [3:0]          zone_d_en;
  logic [3:0][1:0]     zone_d_sel;
  logic [3:0]          zone_mask_use;
  logic [3:0][2:0]     zone_alu;
  logic [3:0][1:0]     zone_cin;
  logic [3:0][1:0]     zone_state;
  logic [3:0][5:0]     zone_row_w;
  logic [3:0]          zone_w_en;
  logic [3:0][5:0]     zone_row_r;
  logic [3:0]          zone_r_en;
  logic [3:0]          zone_red_en;
  logic [3:0]          zone_red_shift;
  logic [3:0]          zone_red_sub;
  logic [3:0]          zone_red_end;
  logic [3:0]          zone_load_en;
  logic [3:0][7:0]     zone_load_row;
  logic [3:0]          zone_store_en;
  logic [3:0][7:0]     zone_store_row;

  // Tiles
  logic [7:0][63:0]    tile_fd_wdata;
  logic [7:0][63:0]    tile_fd_rdata;
  logic [7:0][23:0]    tile_acc_sum;
  logic [7:0]          tile_acc_valid;
  // Tile 0's west output and tile 7's east output lead nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          sh_west_out;
  logic [7:0]          sh_east_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][7:0]     tile_scan_out;

  // Sums
  logic                sum_capture;
  logic [26:0]         final_sum;

  // ==========================================================================
  // Resets
  // ==========================================================================

  pa_reset u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_rst   (core_rst),
    .tile_rst   (tile_rst)
  );

  // ==========================================================================
  // AHB-Lite slave and crossings
  // ==========================================================================

  pa_ahb_regs u_ahb_regs (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .cmd_send           (cmd_send),
    .cmd_index          (cmd_index),
    .cmd_data           (cmd_data),
    .cmd_ack            (cmd_ack),
    .core_reset_seen    (core_reset_seen),
    .core_busy_seen     (core_busy_seen),
    .done_seen          (done_seen),
    .err_collide_seen   (err_collide_seen),
    .err_prog_drop_seen (err_prog_drop_seen),
    .sums_seen          (sums_seen)
  );

  pa_cdc u_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .cmd_send           (cmd_send),
    .cmd_index          (cmd_index),
    .cmd_data           (cmd_data),
    .cmd_ack            (cmd_ack),
    .core_reset_seen    (core_reset_seen),
    .core_busy_seen     (core_busy_seen),
    .done_seen          (done_seen),
    .err_collide_seen   (err_collide_seen),
    .err_prog_drop_seen (err_prog_drop_seen),
    .sums_seen          (sums_seen),
    .cmd_start          (cmd_start),
    .cmd_ring_reset     (cmd_ring_reset),
    .cmd_clear_errors   (cmd_clear_errors),
    .cfg_start_pc       (cfg_start_pc),
    .cfg_ld_dest        (cfg_ld_dest),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_slots     (cfg_ring_slots),
    .cmd_prog_addr_load (cmd_prog_addr_load),
    .cfg_prog_addr      (cfg_prog_addr),
    .run_busy           (run_busy),
    .start_held         (start_held),
    .run_done           (run_done),
    .err_collide        (err_collide),
    .err_prog_drop      (err_prog_drop),
    .sum_count          (sum_count)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  pa_seq u_seq (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .cmd_start        (cmd_start),
    .cmd_clear_errors (cmd_clear_errors),
    .cfg_start_pc     (cfg_start_pc),
    .run_busy         (run_busy),
    .start_held       (start_held),
    .run_done         (run_done),
    .err_collide      (err_collide),
    .prog_write       (prog_write),
    .prog_addr        (prog_addr),
    .prog_data        (prog_data),
    .prog_queued      (prog_queued),
    .slot_ready       (slot_ready),
    .slot_first       (slot_first),
    .wait_take        (wait_take),
    .release_issued   (release_issued),
    .fifo_pop         (fifo_pop),
    .sram_busy        (sram_busy),
    .ir_issued        (ir_issued),
    .ir_row_a         (ir_row_a),
    .ir_row_b         (ir_row_b),
    .ir_row_d         (ir_row_d),
    .ir_d_en          (ir_d_en),
    .ir_d_sel         (ir_d_sel),
    .ir_mask_use      (ir_mask_use),
    .ir_alu           (ir_alu),
    .ir_cin           (ir_cin),
    .ir_state         (ir_state),
    .ir_row_w         (ir_row_w),
    .ir_w_en          (ir_w_en),
    .ir_row_r         (ir_row_r),
    .ir_r_en          (ir_r_en),
    .ir_red_en        (ir_red_en),
    .ir_red_shift     (ir_red_shift),
    .ir_red_sub       (ir_red_sub),
    .ir_red_end       (ir_red_end),
    .ir_load_row      (ir_load_row),
    .ir_store_row     (ir_store_row),
    .ir_store_sram    (ir_store_sram),
    .ir_store_stream  (ir_store_stream),
    .ir_fifo_index    (ir_fifo_index)
  );

  // ==========================================================================
  // Load stream
  // ==========================================================================

  pa_ld_stream u_ld_stream (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .ld_valid           (ld_valid),
    .ld_data            (ld_data),
    .ld_ready           (ld_ready),
    .cfg_ld_dest        (cfg_ld_dest),
    .cfg_ring_base      (cfg_ring_base),
    .cfg_ring_slots     (cfg_ring_slots),
    .cmd_ring_reset     (cmd_ring_reset),
    .cmd_clear_errors   (cmd_clear_errors),
    .cmd_prog_addr_load (cmd_prog_addr_load),
    .cfg_prog_addr      (cfg_prog_addr),
    .err_prog_drop      (err_prog_drop),
    .run_busy           (run_busy),
    .prog_write         (prog_write),
    .prog_addr          (prog_addr),
    .prog_data          (prog_data),
    .prog_queued        (prog_queued),
    .sram_busy          (sram_busy),
    .stream_write       (stream_write),
    .stream_pair        (stream_pair),
    .stream_row         (stream_row),
    .stream_data        (stream_data),
    .wait_take          (wait_take),
    .release_issued     (release_issued),
    .slot_ready         (slot_ready),
    .slot_first         (slot_first)
  );

  // ==========================================================================
  // Column zones
  // ==========================================================================

  // Zone p serves bottom tile p and top tile 7 - p.
  pa_bcast u_bcast_0 (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .ir_row_a      (ir_row_a),
    .ir_row_b      (ir_row_b),
    .ir_row_d      (ir_row_d),
    .ir_d_en       (ir_d_en),
    .ir_d_sel      (ir_d_sel),
    .ir_mask_use   (ir_mask_use),
    .ir_alu        (ir_alu),
    .ir_cin        (ir_cin),
    .ir_state      (ir_state),
    .ir_row_w      (ir_row_w),
    .ir_w_en       (ir_w_en),
    .ir_row_r      (ir_row_r),
    .ir_r_en       (ir_r_en),
    .ir_red_en     (ir_red_en),
    .ir_red_shift  (ir_red_shift),
    .ir_red_sub    (ir_red_sub),
    .ir_red_end    (ir_red_end),
    .ir_load_row   (ir_load_row),
    .ir_store_row  (ir_store_row),
    .ir_store_sram (ir_store_sram),
    .ins_row_a     (zone_row_a[0]),
    .ins_row_b     (zone_row_b[0]),
    .ins_row_d     (zone_row_d[0]),
    .ins_d_en      (zone_d_en[0]),
    .ins_d_sel     (zone_d_sel[0]),
    .ins_mask_use  (zone_mask_use[0]),
    .ins_alu       (zone_alu[0]),
    .ins_cin       (zone_cin[0]),
    .ins_state     (zone_state[0]),
    .ins_row_w     (zone_row_w[0]),
    .ins_w_en      (zone_w_en[0]),
    .ins_row_r     (zone_row_r[0]),
    .ins_r_en      (zone_r_en[0]),
    .ins_red_en    (zone_red_en[0]),
    .ins_red_shift (zone_red_shift[0]),
    .ins_red_sub   (zone_red_sub[0]),
    .ins_red_end   (zone_red_end[0]),
    .load_en       (zone_load_en[0]),
    .load_row      (zone_load_row[0]),
    .store_en      (zone_store_en[0]),
    .store_row     (zone_store_row[0])
  );

  pa_bcast u_bcast_1 (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .ir_row_a      (ir_row_a),
    .ir_row_b      (ir_row_b),
    .ir_row_d      (ir_row_d),
    .ir_d_en       (ir_d_en),
    .ir_d_sel      (ir_d_sel),
    .ir_mask_use   (ir_mask_use),
    .ir_alu        (ir_alu),
    .ir_cin        (ir_cin),
    .ir_state      (ir_state),
    .ir_row_w      (ir_row_w),
    .ir_w_en       (ir_w_en),
    .ir_row_r      (ir_row_r),
    .ir_r_en       (ir_r_en),
    .ir_red_en     (ir_red_en),
    .ir_red_shift  (ir_red_shift),
    .ir_red_sub    (ir_red_sub),
    .ir_red_end    (ir_red_end),
    .ir_load_row   (ir_load_row),
    .ir_store_row  (ir_store_row),
    .ir_store_sram (ir_store_sram),
    .ins_row_a     (zone_row_a[1]),
    .ins_row_b     (zone_row_b[1]),
    .ins_row_d     (zone_row_d[1]),
    .ins_d_en      (zone_d_en[1]),
    .ins_d_sel     (zone_d_sel[1]),
    .ins_mask_use  (zone_mask_use[1]),
    .ins_alu       (zone_alu[1]),
    .ins_cin       (zone_cin[1]),
    .ins_state     (zone_state[1]),
    .ins_row_w     (zone_row_w[1]),
    .ins_w_en      (zone_w_en[1]),
    .ins_row_r     (zone_row_r[1]),
    .ins_r_en      (zone_r_en[1]),
    .ins_red_en    (zone_red_en[1]),
    .ins_red_shift (zone_red_shift[1]),
    .ins_red_sub   (zone_red_sub[1]),
    .ins_red_end   (zone_red_end[1]),
    .load_en       (zone_load_en[1]),
    .load_row      (zone_load_row[1]),
    .store_en      (zone_store_en[1]),
    .store_row     (zone_store_row[1])
  );

  pa_bcast u_bcast_2 (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .ir_row_a      (ir_row_a),
    .ir_row_b      (ir_row_b),
    .ir_row_d      (ir_row_d),
    .ir_d_en       (ir_d_en),
    .ir_d_sel      (ir_d_sel),
    .ir_mask_use   (ir_mask_use),
    .ir_alu        (ir_alu),
    .ir_cin        (ir_cin),
    .ir_state      (ir_state),
    .ir_row_w      (ir_row_w),
    .ir_w_en       (ir_w_en),
    .ir_row_r      (ir_row_r),
    .ir_r_en       (ir_r_en),
    .ir_red_en     (ir_red_en),
    .ir_red_shift  (ir_red_shift),
    .ir_red_sub    (ir_red_sub),
    .ir_red_end    (ir_red_end),
    .ir_load_row   (ir_load_row),
    .ir_store_row  (ir_store_row),
    .ir_store_sram (ir_store_sram),
    .ins_row_a     (zone_row_a[2]),
    .ins_row_b     (zone_row_b[2]),
    .ins_row_d     (zone_row_d[2]),
    .ins_d_en      (zone_d_en[2]),
    .ins_d_sel     (zone_d_sel[2]),
    .ins_mask_use  (zone_mask_use[2]),
    .ins_alu       (zone_alu[2]),
    .ins_cin       (zone_cin[2]),
    .ins_state     (zone_state[2]),
    .ins_row_w     (zone_row_w[2]),
    .ins_w_en      (zone_w_en[2]),
    .ins_row_r     (zone_row_r[2]),
    .ins_r_en      (zone_r_en[2]),
    .ins_red_en    (zone_red_en[2]),
    .ins_red_shift (zone_red_shift[2]),
    .ins_red_sub   (zone_red_sub[2]),
    .ins_red_end   (zone_red_end[2]),
    .load_en       (zone_load_en[2]),
    .load_row      (zone_load_row[2]),
    .store_en      (zone_store_en[2]),
    .store_row     (zone_store_row[2])
  );

  pa_bcast u_bcast_3 (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .ir_row_a      (ir_row_a),
    .ir_row_b      (ir_row_b),
    .ir_row_d      (ir_row_d),
    .ir_d_en       (ir_d_en),
    .ir_d_sel      (ir_d_sel),
    .ir_mask_use   (ir_mask_use),
    .ir_alu        (ir_alu),
    .ir_cin        (ir_cin),
    .ir_state      (ir_state),
    .ir_row_w      (ir_row_w),
    .ir_w_en       (ir_w_en),
    .ir_row_r      (ir_row_r),
    .ir_r_en       (ir_r_en),
    .ir_red_en     (ir_red_en),
    .ir_red_shift  (ir_red_shift),
    .ir_red_sub    (ir_red_sub),
    .ir_red_end    (ir_red_end),
    .ir_load_row   (ir_load_row),
    .ir_store_row  (ir_store_row),
    .ir_store_sram (ir_store_sram),
    .ins_row_a     (zone_row_a[3]),
    .ins_row_b     (zone_row_b[3]),
    .ins_row_d     (zone_row_d[3]),
    .ins_d_en      (zone_d_en[3]),
    .ins_d_sel     (zone_d_sel[3]),
    .ins_mask_use  (zone_mask_use[3]),
    .ins_alu       (zone_alu[3]),
    .ins_cin       (zone_cin[3]),
    .ins_state     (zone_state[3]),
    .ins_row_w     (zone_row_w[3]),
    .ins_w_en      (zone_w_en[3]),
    .ins_row_r     (zone_row_r[3]),
    .ins_r_en      (zone_r_en[3]),
    .ins_red_en    (zone_red_en[3]),
    .ins_red_shift (zone_red_shift[3]),
    .ins_red_sub   (zone_red_sub[3]),
    .ins_red_end   (zone_red_end[3]),
    .load_en       (zone_load_en[3]),
    .load_row      (zone_load_row[3]),
    .store_en      (zone_store_en[3]),
    .store_row     (zone_store_row[3])
  );
  // ==========================================================================
  // Feeders and buffer SRAMs
  // ==========================================================================

  // Buffer SRAM t serves tile t. Stream beats carry SRAM 2q in bits 63:0 and
  // SRAM 2q + 1 in bits 127:64.
  pa_feeder #(.PAIR(2'd0)) u_feeder_0 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[0]),
    .load_row     (zone_load_row[0]),
    .store_en     (zone_store_en[0]),
    .store_row    (zone_store_row[0]),
    .store_data   (tile_fd_rdata[0]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][63:0], stream_data[0][63:0]}),
    .read_data    (tile_fd_wdata[0])
  );

  pa_feeder #(.PAIR(2'd0)) u_feeder_1 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[1]),
    .load_row     (zone_load_row[1]),
    .store_en     (zone_store_en[1]),
    .store_row    (zone_store_row[1]),
    .store_data   (tile_fd_rdata[1]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][127:64], stream_data[0][127:64]}),
    .read_data    (tile_fd_wdata[1])
  );

  pa_feeder #(.PAIR(2'd1)) u_feeder_2 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[2]),
    .load_row     (zone_load_row[2]),
    .store_en     (zone_store_en[2]),
    .store_row    (zone_store_row[2]),
    .store_data   (tile_fd_rdata[2]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][63:0], stream_data[0][63:0]}),
    .read_data    (tile_fd_wdata[2])
  );

  pa_feeder #(.PAIR(2'd1)) u_feeder_3 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[3]),
    .load_row     (zone_load_row[3]),
    .store_en     (zone_store_en[3]),
    .store_row    (zone_store_row[3]),
    .store_data   (tile_fd_rdata[3]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][127:64], stream_data[0][127:64]}),
    .read_data    (tile_fd_wdata[3])
  );

  pa_feeder #(.PAIR(2'd2)) u_feeder_4 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[3]),
    .load_row     (zone_load_row[3]),
    .store_en     (zone_store_en[3]),
    .store_row    (zone_store_row[3]),
    .store_data   (tile_fd_rdata[4]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][63:0], stream_data[0][63:0]}),
    .read_data    (tile_fd_wdata[4])
  );

  pa_feeder #(.PAIR(2'd2)) u_feeder_5 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[2]),
    .load_row     (zone_load_row[2]),
    .store_en     (zone_store_en[2]),
    .store_row    (zone_store_row[2]),
    .store_data   (tile_fd_rdata[5]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][127:64], stream_data[0][127:64]}),
    .read_data    (tile_fd_wdata[5])
  );

  pa_feeder #(.PAIR(2'd3)) u_feeder_6 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[1]),
    .load_row     (zone_load_row[1]),
    .store_en     (zone_store_en[1]),
    .store_row    (zone_store_row[1]),
    .store_data   (tile_fd_rdata[6]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][63:0], stream_data[0][63:0]}),
    .read_data    (tile_fd_wdata[6])
  );

  pa_feeder #(.PAIR(2'd3)) u_feeder_7 (
    .core_clk     (core_clk),
    .load_en      (zone_load_en[0]),
    .load_row     (zone_load_row[0]),
    .store_en     (zone_store_en[0]),
    .store_row    (zone_store_row[0]),
    .store_data   (tile_fd_rdata[7]),
    .stream_write (stream_write),
    .stream_pair  (stream_pair),
    .stream_row   (stream_row),
    .stream_data  ({stream_data[1][127:64], stream_data[0][127:64]}),
    .read_data    (tile_fd_wdata[7])
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // The shift chain runs through tiles 0 to 7 and shifts in zero at both
  // ends. Scan chain c runs through tiles 0 to 3 and chain 8 + c through
  // tiles 4 to 7.
  pa_tile u_tile_0 (
    .core_clk      (core_clk),
    .rst           (tile_rst[0]),
    .ins_row_a     (zone_row_a[0]),
    .ins_row_b     (zone_row_b[0]),
    .ins_row_d     (zone_row_d[0]),
    .ins_d_en      (zone_d_en[0]),
    .ins_d_sel     (zone_d_sel[0]),
    .ins_mask_use  (zone_mask_use[0]),
    .ins_alu       (zone_alu[0]),
    .ins_cin       (zone_cin[0]),
    .ins_state     (zone_state[0]),
    .ins_row_w     (zone_row_w[0]),
    .ins_w_en      (zone_w_en[0]),
    .ins_row_r     (zone_row_r[0]),
    .ins_r_en      (zone_r_en[0]),
    .ins_red_en    (zone_red_en[0]),
    .ins_red_shift (zone_red_shift[0]),
    .ins_red_sub   (zone_red_sub[0]),
    .ins_red_end   (zone_red_end[0]),
    .fd_wdata      (tile_fd_wdata[0]),
    .fd_rdata      (tile_fd_rdata[0]),
    .acc_sum       (tile_acc_sum[0]),
    .acc_valid     (tile_acc_valid[0]),
    .sh_west_in    (1'b0),
    .sh_east_in    (sh_west_out[1]),
    .sh_west_out   (sh_west_out[0]),
    .sh_east_out   (sh_east_out[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (tile_scan_out[0])
  );

  pa_tile u_tile_1 (
    .core_clk      (core_clk),
    .rst           (tile_rst[1]),
    .ins_row_a     (zone_row_a[1]),
    .ins_row_b     (zone_row_b[1]),
    .ins_row_d     (zone_row_d[1]),
    .ins_d_en      (zone_d_en[1]),
    .ins_d_sel     (zone_d_sel[1]),
    .ins_mask_use  (zone_mask_use[1]),
    .ins_alu       (zone_alu[1]),
    .ins_cin       (zone_cin[1]),
    .ins_state     (zone_state[1]),
    .ins_row_w     (zone_row_w[1]),
    .ins_w_en      (zone_w_en[1]),
    .ins_row_r     (zone_row_r[1]),
    .ins_r_en      (zone_r_en[1]),
    .ins_red_en    (zone_red_en[1]),
    .ins_red_shift (zone_red_shift[1]),
    .ins_red_sub   (zone_red_sub[1]),
    .ins_red_end   (zone_red_end[1]),
    .fd_wdata      (tile_fd_wdata[1]),
    .fd_rdata      (tile_fd_rdata[1]),
    .acc_sum       (tile_acc_sum[1]),
    .acc_valid     (tile_acc_valid[1]),
    .sh_west_in    (sh_east_out[0]),
    .sh_east_in    (sh_west_out[2]),
    .sh_west_out   (sh_west_out[1]),
    .sh_east_out   (sh_east_out[1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_out[0]),
    .scan_out      (tile_scan_out[1])
  );

  pa_tile u_tile_2 (
    .core_clk      (core_clk),
    .rst           (tile_rst[2]),
    .ins_row_a     (zone_row_a[2]),
    .ins_row_b     (zone_row_b[2]),
    .ins_row_d     (zone_row_d[2]),
    .ins_d_en      (zone_d_en[2]),
    .ins_d_sel     (zone_d_sel[2]),
    .ins_mask_use  (zone_mask_use[2]),
    .ins_alu       (zone_alu[2]),
    .ins_cin       (zone_cin[2]),
    .ins_state     (zone_state[2]),
    .ins_row_w     (zone_row_w[2]),
    .ins_w_en      (zone_w_en[2]),
    .ins_row_r     (zone_row_r[2]),
    .ins_r_en      (zone_r_en[2]),
    .ins_red_en    (zone_red_en[2]),
    .ins_red_shift (zone_red_shift[2]),
    .ins_red_sub   (zone_red_sub[2]),
    .ins_red_end   (zone_red_end[2]),
    .fd_wdata      (tile_fd_wdata[2]),
    .fd_rdata      (tile_fd_rdata[2]),
    .acc_sum       (tile_acc_sum[2]),
    .acc_valid     (tile_acc_valid[2]),
    .sh_west_in    (sh_east_out[1]),
    .sh_east_in    (sh_west_out[3]),
    .sh_west_out   (sh_west_out[2]),
    .sh_east_out   (sh_east_out[2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_out[1]),
    .scan_out      (tile_scan_out[2])
  );

  pa_tile u_tile_3 (
    .core_clk      (core_clk),
    .rst           (tile_rst[3]),
    .ins_row_a     (zone_row_a[3]),
    .ins_row_b     (zone_row_b[3]),
    .ins_row_d     (zone_row_d[3]),
    .ins_d_en      (zone_d_en[3]),
    .ins_d_sel     (zone_d_sel[3]),
    .ins_mask_use  (zone_mask_use[3]),
    .ins_alu       (zone_alu[3]),
    .ins_cin       (zone_cin[3]),
    .ins_state     (zone_state[3]),
    .ins_row_w     (zone_row_w[3]),
    .ins_w_en      (zone_w_en[3]),
    .ins_row_r     (zone_row_r[3]),
    .ins_r_en      (zone_r_en[3]),
    .ins_red_en    (zone_red_en[3]),
    .ins_red_shift (zone_red_shift[3]),
    .ins_red_sub   (zone_red_sub[3]),
    .ins_red_end   (zone_red_end[3]),
    .fd_wdata      (tile_fd_wdata[3]),
    .fd_rdata      (tile_fd_rdata[3]),
    .acc_sum       (tile_acc_sum[3]),
    .acc_valid     (tile_acc_valid[3]),
    .sh_west_in    (sh_east_out[2]),
    .sh_east_in    (sh_west_out[4]),
    .sh_west_out   (sh_west_out[3]),
    .sh_east_out   (sh_east_out[3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_out[2]),
    .scan_out      (tile_scan_out[3])
  );

  pa_tile u_tile_4 (
    .core_clk      (core_clk),
    .rst           (tile_rst[4]),
    .ins_row_a     (zone_row_a[3]),
    .ins_row_b     (zone_row_b[3]),
    .ins_row_d     (zone_row_d[3]),
    .ins_d_en      (zone_d_en[3]),
    .ins_d_sel     (zone_d_sel[3]),
    .ins_mask_use  (zone_mask_use[3]),
    .ins_alu       (zone_alu[3]),
    .ins_cin       (zone_cin[3]),
    .ins_state     (zone_state[3]),
    .ins_row_w     (zone_row_w[3]),
    .ins_w_en      (zone_w_en[3]),
    .ins_row_r     (zone_row_r[3]),
    .ins_r_en      (zone_r_en[3]),
    .ins_red_en    (zone_red_en[3]),
    .ins_red_shift (zone_red_shift[3]),
    .ins_red_sub   (zone_red_sub[3]),
    .ins_red_end   (zone_red_end[3]),
    .fd_wdata      (tile_fd_wdata[4]),
    .fd_rdata      (tile_fd_rdata[4]),
    .acc_sum       (tile_acc_sum[4]),
    .acc_valid     (tile_acc_valid[4]),
    .sh_west_in    (sh_east_out[3]),
    .sh_east_in    (sh_west_out[5]),
    .sh_west_out   (sh_west_out[4]),
    .sh_east_out   (sh_east_out[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (tile_scan_out[4])
  );

  pa_tile u_tile_5 (
    .core_clk      (core_clk),
    .rst           (tile_rst[5]),
    .ins_row_a     (zone_row_a[2]),
    .ins_row_b     (zone_row_b[2]),
    .ins_row_d     (zone_row_d[2]),
    .ins_d_en      (zone_d_en[2]),
    .ins_d_sel     (zone_d_sel[2]),
    .ins_mask_use  (zone_mask_use[2]),
    .ins_alu       (zone_alu[2]),
    .ins_cin       (zone_cin[2]),
    .ins_state     (zone_state[2]),
    .ins_row_w     (zone_row_w[2]),
    .ins_w_en      (zone_w_en[2]),
    .ins_row_r     (zone_row_r[2]),
    .ins_r_en      (zone_r_en[2]),
    .ins_red_en    (zone_red_en[2]),
    .ins_red_shift (zone_red_shift[2]),
    .ins_red_sub   (zone_red_sub[2]),
    .ins_red_end   (zone_red_end[2]),
    .fd_wdata      (tile_fd_wdata[5]),
    .fd_rdata      (tile_fd_rdata[5]),
    .acc_sum       (tile_acc_sum[5]),
    .acc_valid     (tile_acc_valid[5]),
    .sh_west_in    (sh_east_out[4]),
    .sh_east_in    (sh_west_out[6]),
    .sh_west_out   (sh_west_out[5]),
    .sh_east_out   (sh_east_out[5]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_out[4]),
    .scan_out      (tile_scan_out[5])
  );

  pa_tile u_tile_6 (
    .core_clk      (core_clk),
    .rst           (tile_rst[6]),
    .ins_row_a     (zone_row_a[1]),
    .ins_row_b     (zone_row_b[1]),
    .ins_row_d     (zone_row_d[1]),
    .ins_d_en      (zone_d_en[1]),
    .ins_d_sel     (zone_d_sel[1]),
    .ins_mask_use  (zone_mask_use[1]),
    .ins_alu       (zone_alu[1]),
    .ins_cin       (zone_cin[1]),
    .ins_state     (zone_state[1]),
    .ins_row_w     (zone_row_w[1]),
    .ins_w_en      (zone_w_en[1]),
    .ins_row_r     (zone_row_r[1]),
    .ins_r_en      (zone_r_en[1]),
    .ins_red_en    (zone_red_en[1]),
    .ins_red_shift (zone_red_shift[1]),
    .ins_red_sub   (zone_red_sub[1]),
    .ins_red_end   (zone_red_end[1]),
    .fd_wdata      (tile_fd_wdata[6]),
    .fd_rdata      (tile_fd_rdata[6]),
    .acc_sum       (tile_acc_sum[6]),
    .acc_valid     (tile_acc_valid[6]),
    .sh_west_in    (sh_east_out[5]),
    .sh_east_in    (sh_west_out[7]),
    .sh_west_out   (sh_west_out[6]),
    .sh_east_out   (sh_east_out[6]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_out[5]),
    .scan_out      (tile_scan_out[6])
  );

  pa_tile u_tile_7 (
    .core_clk      (core_clk),
    .rst           (tile_rst[7]),
    .ins_row_a     (zone_row_a[0]),
    .ins_row_b     (zone_row_b[0]),
    .ins_row_d     (zone_row_d[0]),
    .ins_d_en      (zone_d_en[0]),
    .ins_d_sel     (zone_d_sel[0]),
    .ins_mask_use  (zone_mask_use[0]),
    .ins_alu       (zone_alu[0]),
    .ins_cin       (zone_cin[0]),
    .ins_state     (zone_state[0]),
    .ins_row_w     (zone_row_w[0]),
    .ins_w_en      (zone_w_en[0]),
    .ins_row_r     (zone_row_r[0]),
    .ins_r_en      (zone_r_en[0]),
    .ins_red_en    (zone_red_en[0]),
    .ins_red_shift (zone_red_shift[0]),
    .ins_red_sub   (zone_red_sub[0]),
    .ins_red_end   (zone_red_end[0]),
    .fd_wdata      (tile_fd_wdata[7]),
    .fd_rdata      (tile_fd_rdata[7]),
    .acc_sum       (tile_acc_sum[7]),
    .acc_valid     (tile_acc_valid[7]),
    .sh_west_in    (sh_east_out[6]),
    .sh_east_in    (1'b0),
    .sh_west_out   (sh_west_out[7]),
    .sh_east_out   (sh_east_out[7]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_out[6]),
    .scan_out      (tile_scan_out[7])
  );

  assign scan_out[7:0]  = tile_scan_out[3];
  assign scan_out[15:8] = tile_scan_out[7];

  // ==========================================================================
  // Sums and store stream
  // ==========================================================================

  pa_final_add u_final_add (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .capture   (sum_capture),
    .tile_sum  (tile_acc_sum),
    .final_sum (final_sum)
  );

  pa_st_stream u_st_stream (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .ir_red_end      (ir_red_end),
    .ir_store_stream (ir_store_stream),
    .ir_fifo_index   (ir_fifo_index),
    .row_data        (tile_fd_rdata),
    .sum_capture     (sum_capture),
    .final_sum       (final_sum),
    .st_valid        (st_valid),
    .st_data         (st_data),
    .st_ready        (st_ready),
    .fifo_pop        (fifo_pop),
    .sum_count       (sum_count)
  );

  // ==========================================================================
  // Pipeline checks
  // ==========================================================================

  logic       echo_issued;
  logic [5:0] echo_enables;
  logic [6:0] echo_controls;
  logic       reset_seen;
  logic [3:0] reset_cycles;

  // A copy of the issue register one edge later must equal what every tile
  // samples at edge 2. Each zone must use its SRAM ports in the cycles that
  // the sequencer schedules, and the tile sums must arrive at edge 7.
  always_ff @(posedge core_clk) begin
    echo_issued   <= ir_issued;
    echo_enables  <= {ir_d_en, ir_w_en, ir_r_en, ir_red_en, ir_red_shift, ir_red_end};
    echo_controls <= {ir_alu, ir_cin, ir_state};
  end

  // Flip-flops start at random, and so can the reset tree's first outputs.
  // The checks arm only after eight cycles of core reset in a row, and their
  // own gate starts cleared.
  initial reset_seen = 1'b0;
  initial reset_cycles = 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_rst) begin
      for (int zone = 0; zone < 4; zone++) begin
        assert ({zone_d_en[zone], zone_w_en[zone], zone_r_en[zone], zone_red_en[zone],
                 zone_red_shift[zone], zone_red_end[zone]} == echo_enables);
        assert (echo_controls == {zone_alu[zone], zone_cin[zone], zone_state[zone]});
        assert (echo_issued | ((echo_enables == 6'd0) & (echo_controls == {3'd2, 2'd0, 2'd0})));
        assert ((zone_load_en[zone] | zone_store_en[zone]) == sram_busy);
      end
      for (int tile = 0; tile < 8; tile++) begin
        assert (tile_acc_valid[tile] == sum_capture);
      end
    end
  end

endmodule
