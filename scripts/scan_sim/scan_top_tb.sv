// ============================================================================
// scan_top_tb.sv : shift-mode testbench of the murrelet_pa netlist
// ============================================================================

module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        tester_clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Both clocks from one tester clock, in phase
  murrelet_pa dut (
    .core_clk      (tester_clock),
    .core_rst_n    (1'b1),
    .fabric_clk    (tester_clock),
    .fabric_rst_n  (1'b1),
    .ld_valid      (1'b0),
    .ld_data       (128'd0),
    .ld_ready      (),
    .st_valid      (),
    .st_data       (),
    .st_ready      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(
    .CHAINS (16)
  ) shift (
    .tester_clock (tester_clock),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
