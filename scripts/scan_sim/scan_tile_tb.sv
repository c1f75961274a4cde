// ============================================================================
// scan_tile_tb.sv : shift-mode testbench of the pa_tile netlist
// ============================================================================

module scan_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       core_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional inputs held at zero
  pa_tile dut (
    .core_clk      (core_clk),
    .rst           (1'b0),
    .ins_row_a     (6'd0),
    .ins_row_b     (6'd0),
    .ins_row_d     (6'd0),
    .ins_d_en      (1'b0),
    .ins_d_sel     (2'd0),
    .ins_mask_use  (1'b0),
    .ins_alu       (3'd0),
    .ins_cin       (2'd0),
    .ins_state     (2'd0),
    .ins_row_w     (6'd0),
    .ins_w_en      (1'b0),
    .ins_row_r     (6'd0),
    .ins_r_en      (1'b0),
    .ins_red_en    (1'b0),
    .ins_red_shift (1'b0),
    .ins_red_sub   (1'b0),
    .ins_red_end   (1'b0),
    .fd_wdata      (64'd0),
    .fd_rdata      (),
    .acc_sum       (),
    .acc_valid     (),
    .sh_west_in    (1'b0),
    .sh_east_in    (1'b0),
    .sh_west_out   (),
    .sh_east_out   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(
    .CHAINS (8)
  ) shift (
    .tester_clock (core_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
