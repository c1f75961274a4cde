// ============================================================================
// scan_shift.sv : shift-mode pattern driver and scan_out capture
// ============================================================================

module scan_shift #(
  parameter int  CHAINS = 8,
  parameter real PERIOD = 10.0
) (
  output logic              tester_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SAMPLE_LEAD = 0.1;

  int                cycles;
  string             pattern_name;
  string             capture_name;
  int                pattern_file;
  int                capture_file;
  logic [CHAINS-1:0] word;

  initial begin
    tester_clock = 1'b0;
    scan_in      = '0;

    // Files and length
    if (!$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("pattern=%s", pattern_name) ||
        !$value$plusargs("capture=%s", capture_name)) begin
      $display("SCAN ERROR: +cycles, +pattern and +capture are needed");
      $finish;
    end
    pattern_file = $fopen(pattern_name, "r");
    capture_file = $fopen(capture_name, "w");
    if (pattern_file == 0 || capture_file == 0) begin
      $display("SCAN ERROR: cannot open %s or %s", pattern_name, capture_name);
      $finish;
    end

    // Shift, one pattern word per cycle
    // scan_in changes while the clock is low, and scan_out is read just
    // before the rising edge, while the lockup latches are open.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      if ($fscanf(pattern_file, "%h\n", word) != 1) begin
        $display("SCAN ERROR: pattern ends at cycle %0d", cycle);
        $finish;
      end
      scan_in = word;

      #(PERIOD / 4 - SAMPLE_LEAD);
      $fdisplay(capture_file, "%b", scan_out);

      #(SAMPLE_LEAD);
      tester_clock = 1'b1;
      #(PERIOD / 2);
      tester_clock = 1'b0;
    end

    $fclose(pattern_file);
    $fclose(capture_file);
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
