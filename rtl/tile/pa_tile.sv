// ============================================================================
// pa_tile.sv : 64 PEs, register file and reduction
// ============================================================================

module pa_tile #(
  parameter int RF_ROWS = 32
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic [5:0]  ins_row_a,
  input  logic [5:0]  ins_row_b,
  input  logic [5:0]  ins_row_d,
  input  logic        ins_d_en,
  input  logic [1:0]  ins_d_sel,
  input  logic        ins_mask_use,
  input  logic [2:0]  ins_alu,
  input  logic [1:0]  ins_cin,
  input  logic [1:0]  ins_state,
  input  logic [5:0]  ins_row_w,
  input  logic        ins_w_en,
  input  logic [5:0]  ins_row_r,
  input  logic        ins_r_en,
  input  logic        ins_red_en,
  input  logic        ins_red_shift,
  input  logic        ins_red_sub,
  input  logic        ins_red_end,
  input  logic [63:0] fd_wdata,
  output logic [63:0] fd_rdata,
  output logic [23:0] acc_sum,
  output logic        acc_valid,
  input  logic        sh_west_in,
  input  logic        sh_east_in,
  output logic        sh_west_out,
  output logic        sh_east_out,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int PES        = 64;
  localparam int GROUPS     = 4;
  localparam int GROUP_SIZE = 16;

  // Chains are stitched in the flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input register (edge 2)
  // ---------------------------------------------------------------------------

  logic [5:0] word_row_a;
  logic [5:0] word_row_b;
  logic [5:0] word_row_d;
  logic       word_d_en;
  logic [1:0] word_d_sel;
  logic       word_mask_use;
  logic [2:0] word_alu;
  logic [1:0] word_cin;
  logic [1:0] word_state;
  logic [5:0] word_row_w;
  logic       word_w_en;
  logic [5:0] word_row_r;
  logic       word_r_en;
  logic       word_red_en;
  logic       word_red_shift;
  logic       word_red_sub;
  logic       word_red_end;

  always_ff @(posedge core_clk) begin
    word_row_a <= ins_row_a;
    word_row_b <= ins_row_b;
    word_row_d <= ins_row_d;
    word_row_w <= ins_row_w;
    word_row_r <= ins_row_r;
  end

  // Reset holds the idle word, whose AND leaves the carry alone.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      word_d_en      <= 1'b0;
      word_d_sel     <= '0;
      word_mask_use  <= 1'b0;
      word_alu       <= 3'd2;
      word_cin       <= '0;
      word_state     <= '0;
      word_w_en      <= 1'b0;
      word_r_en      <= 1'b0;
      word_red_en    <= 1'b0;
      word_red_shift <= 1'b0;
      word_red_sub   <= 1'b0;
      word_red_end   <= 1'b0;
    end else begin
      word_d_en      <= ins_d_en;
      word_d_sel     <= ins_d_sel;
      word_mask_use  <= ins_mask_use;
      word_alu       <= ins_alu;
      word_cin       <= ins_cin;
      word_state     <= ins_state;
      word_w_en      <= ins_w_en;
      word_r_en      <= ins_r_en;
      word_red_en    <= ins_red_en;
      word_red_shift <= ins_red_shift;
      word_red_sub   <= ins_red_sub;
      word_red_end   <= ins_red_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode register (edge 3)
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][RF_ROWS-1:0] select_a;
  logic [GROUPS-1:0][RF_ROWS-1:0] select_b;
  logic [GROUPS-1:0][RF_ROWS-1:0] select_d;
  logic [GROUPS-1:0][RF_ROWS-1:0] select_w;
  logic [GROUPS-1:0][RF_ROWS-1:0] select_r;
  logic [GROUPS-1:0][1:0]         group_d_sel;
  logic [GROUPS-1:0]              group_mask_use;
  logic [GROUPS-1:0]              group_logic_op;
  logic [GROUPS-1:0][3:0]         group_logic_table;
  logic [GROUPS-1:0]              group_invert_b;
  logic [GROUPS-1:0]              group_use_multiplier;
  logic [GROUPS-1:0]              group_carry_force;
  logic [GROUPS-1:0]              group_carry_value;
  logic [GROUPS-1:0][1:0]         group_state;

  for (genvar group = 0; group < GROUPS; group++) begin : decode
    pa_tile_decode #(
      .RF_ROWS (RF_ROWS)
    ) copy (
      .core_clk          (core_clk),
      .rst               (rst),
      .row_a             (word_row_a),
      .row_b             (word_row_b),
      .row_d             (word_row_d),
      .d_en              (word_d_en),
      .row_w             (word_row_w),
      .w_en              (word_w_en),
      .row_r             (word_row_r),
      .d_sel             (word_d_sel),
      .mask_use          (word_mask_use),
      .alu               (word_alu),
      .cin               (word_cin),
      .state             (word_state),
      .select_a          (select_a[group]),
      .select_b          (select_b[group]),
      .select_d          (select_d[group]),
      .select_w          (select_w[group]),
      .select_r          (select_r[group]),
      .pe_d_sel          (group_d_sel[group]),
      .pe_mask_use       (group_mask_use[group]),
      .pe_logic_op       (group_logic_op[group]),
      .pe_logic_table    (group_logic_table[group]),
      .pe_invert_b       (group_invert_b[group]),
      .pe_use_multiplier (group_use_multiplier[group]),
      .pe_carry_force    (group_carry_force[group]),
      .pe_carry_value    (group_carry_value[group]),
      .pe_state          (group_state[group])
    );
  end

  logic decode_r_en;
  logic decode_red_en;
  logic decode_red_shift;
  logic decode_red_sub;
  logic decode_red_end;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      decode_r_en      <= 1'b0;
      decode_red_en    <= 1'b0;
      decode_red_shift <= 1'b0;
      decode_red_sub   <= 1'b0;
      decode_red_end   <= 1'b0;
    end else begin
      decode_r_en      <= word_r_en;
      decode_red_en    <= word_red_en;
      decode_red_shift <= word_red_shift;
      decode_red_sub   <= word_red_sub;
      decode_red_end   <= word_red_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Port W data register (edge 3)
  // ---------------------------------------------------------------------------

  logic        write_data_clock;
  logic [63:0] write_data;

  cell_clock_gate write_data_gate (
    .clock       (core_clk),
    .enable      (word_w_en),
    .scan_en     (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= fd_wdata;
  end

  // ---------------------------------------------------------------------------
  // Register file and PEs (edge 4)
  // ---------------------------------------------------------------------------

  logic [RF_ROWS-1:0] row_write;
  logic [PES-1:0]     read_a;
  logic [PES-1:0]     read_b;
  logic [PES-1:0]     read_r;
  logic [PES-1:0]     west_a;
  logic [PES-1:0]     east_a;
  logic [PES-1:0]     results;
  logic [PES-1:0]     write_value;
  logic [PES-1:0]     pe_enable;

  assign row_write = select_d[0] | select_w[0];

  pa_regfile #(
    .RF_ROWS (RF_ROWS)
  ) register_file (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .select_a    (select_a),
    .select_b    (select_b),
    .select_d    (select_d),
    .select_w    (select_w),
    .select_r    (select_r),
    .row_write   (row_write),
    .pe_enable   (pe_enable),
    .write_value (write_value),
    .write_data  (write_data),
    .read_a      (read_a),
    .read_b      (read_b),
    .read_r      (read_r)
  );

  // neighbours across the tile edges
  assign west_a      = {read_a[PES-2:0], sh_west_in};
  assign east_a      = {sh_east_in, read_a[PES-1:1]};
  assign sh_west_out = read_a[0];
  assign sh_east_out = read_a[PES-1];

  for (genvar pe = 0; pe < PES; pe++) begin : pes
    pa_pe element (
      .core_clk       (core_clk),
      .rst            (rst),
      .a              (read_a[pe]),
      .b              (read_b[pe]),
      .west_a         (west_a[pe]),
      .east_a         (east_a[pe]),
      .logic_op       (group_logic_op[pe / GROUP_SIZE]),
      .logic_table    (group_logic_table[pe / GROUP_SIZE]),
      .invert_b       (group_invert_b[pe / GROUP_SIZE]),
      .use_multiplier (group_use_multiplier[pe / GROUP_SIZE]),
      .carry_force    (group_carry_force[pe / GROUP_SIZE]),
      .carry_value    (group_carry_value[pe / GROUP_SIZE]),
      .state          (group_state[pe / GROUP_SIZE]),
      .mask_use       (group_mask_use[pe / GROUP_SIZE]),
      .d_sel          (group_d_sel[pe / GROUP_SIZE]),
      .result         (results[pe]),
      .write_value    (write_value[pe]),
      .enable         (pe_enable[pe])
    );
  end

  // ---------------------------------------------------------------------------
  // Port R data register (edge 4)
  // ---------------------------------------------------------------------------

  logic read_data_clock;

  cell_clock_gate read_data_gate (
    .clock       (core_clk),
    .enable      (decode_r_en),
    .scan_en     (scan_en),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    fd_rdata <= read_r;
  end

  // ---------------------------------------------------------------------------
  // Result register for the tree (edge 4)
  // ---------------------------------------------------------------------------

  logic           result_clock;
  logic [PES-1:0] tree_results;
  logic           result_red_en;
  logic           result_red_shift;
  logic           result_red_sub;
  logic           result_red_end;

  cell_clock_gate result_gate (
    .clock       (core_clk),
    .enable      (decode_red_en),
    .scan_en     (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    tree_results <= results;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      result_red_en    <= 1'b0;
      result_red_shift <= 1'b0;
      result_red_sub   <= 1'b0;
      result_red_end   <= 1'b0;
    end else begin
      result_red_en    <= decode_red_en;
      result_red_shift <= decode_red_shift;
      result_red_sub   <= decode_red_sub;
      result_red_end   <= decode_red_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Reduction (edges 5 to 7)
  // ---------------------------------------------------------------------------

  logic [6:0] count;
  logic       count_add;
  logic       count_shift;
  logic       count_subtract;
  logic       count_end;

  pa_popcount tree (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .results      (tree_results),
    .add_in       (result_red_en),
    .shift_in     (result_red_shift),
    .subtract_in  (result_red_sub),
    .end_in       (result_red_end),
    .count        (count),
    .add_out      (count_add),
    .shift_out    (count_shift),
    .subtract_out (count_subtract),
    .end_out      (count_end)
  );

  pa_accumulator accumulator (
    .core_clk  (core_clk),
    .rst       (rst),
    .count     (count),
    .add       (count_add),
    .shift     (count_shift),
    .subtract  (count_subtract),
    .sum_end   (count_end),
    .acc_sum   (acc_sum),
    .acc_valid (acc_valid)
  );

  // ---------------------------------------------------------------------------
  // Issue-to-write distance check
  // ---------------------------------------------------------------------------

  // A copy of the row writes taken straight from the ports must meet the
  // row clock-gate enables exactly two edges later, before the write at
  // edge 4. The copy feeds only the assertion, so synthesis drops it with
  // the assertion.
  logic               check_d_en_input;
  logic               check_w_en_input;
  logic [5:0]         check_row_d_input;
  logic [5:0]         check_row_w_input;
  logic               check_d_en_decode;
  logic               check_w_en_decode;
  logic [5:0]         check_row_d_decode;
  logic [5:0]         check_row_w_decode;
  logic [RF_ROWS-1:0] expected_write;
  logic               reset_seen;
  logic [3:0]         reset_cycles;

  always_ff @(posedge core_clk) begin
    check_row_d_input  <= ins_row_d;
    check_row_w_input  <= ins_row_w;
    check_row_d_decode <= check_row_d_input;
    check_row_w_decode <= check_row_w_input;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      check_d_en_input  <= 1'b0;
      check_w_en_input  <= 1'b0;
      check_d_en_decode <= 1'b0;
      check_w_en_decode <= 1'b0;
    end else begin
      check_d_en_input  <= ins_d_en;
      check_w_en_input  <= ins_w_en;
      check_d_en_decode <= check_d_en_input;
      check_w_en_decode <= check_w_en_input;
    end
  end

  always_comb begin
    for (int row = 0; row < RF_ROWS; row++) begin
      expected_write[row] = (check_d_en_decode && int'(check_row_d_decode) == row)
                         || (check_w_en_decode && int'(check_row_w_decode) == row);
    end
  end

  // Flip-flops start at random, and so can the reset input's first cycles.
  // The check arms only after eight cycles of reset in a row, and its own
  // gate starts cleared.
  initial reset_seen = 1'b0;
  initial reset_cycles = 4'd0;

  always_ff @(posedge core_clk) begin
    if (!rst) begin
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
    if (reset_seen && !rst)
      assert (row_write == expected_write);
  end

endmodule
