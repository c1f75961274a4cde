// ============================================================================
// xcheck_tb.sv : four-state reset check of the control outputs
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD   = 0.9375;
  localparam real FABRIC_PERIOD = 2.5;

  // minimum reset lengths in both clocks
  localparam int  CORE_RESET_CYCLES   = 32;
  localparam int  FABRIC_RESET_CYCLES = 12;
  localparam real RESET_NS            = 30.0;

  // the core logic enters reset five edges after the pin
  localparam int  CORE_RESET_DEPTH = 5;

  localparam int  IDLE_CORE_CYCLES = 24;
  localparam int  REPORT_LIMIT     = 10;
  localparam real WATCHDOG_NS      = 2000.0;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] CORE_RESET = 12'h002;

  // registers with a reset value, and one unmapped address
  localparam int NUMBER_OF_READS = 10;
  localparam logic [12*NUMBER_OF_READS-1:0] READ_ADDRESSES = {
    12'h028, 12'h024, 12'h020, 12'h01C, 12'h018, 12'h014, 12'h010, 12'h00C, 12'h008, 12'h000
  };

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic         ld_valid;
  logic [127:0] ld_data;
  logic         ld_ready;
  logic         st_valid;
  logic [127:0] st_data;
  logic         st_ready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // the slave alone on its bus
  assign ahb_hready = ahb_hreadyout;

  murrelet_pa dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_ready      (ld_ready),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    #(0.11);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(0.37);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int unknowns;
  int samples;
  bit core_checked;
  bit fabric_checked;
  bit finished;

  initial begin
    unknowns = 0;
    samples = 0;
    core_checked = 1'b0;
    fabric_checked = 1'b0;
    finished = 1'b0;
  end

  task automatic unknown(input string name, input string value, input string window);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xcheck: %s is %s %s at %0.3f ns", name, value, window, $realtime);
    end
  endtask

  task automatic finish_check(input string failure);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failure != "") begin
      $display("XCHECK FAIL: %s", failure);
    end else if (unknowns > 0) begin
      $display("XCHECK FAIL: %0d unknown values on control outputs in %0d samples", unknowns,
               samples);
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    end
    $finish;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Core outputs are sampled a quarter period before the rising edge, fabric
  // outputs likewise. Checks start once each reset has reached its logic.
  always @(negedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    if (core_checked && !finished) begin
      samples++;
      if ($isunknown(ld_ready)) begin
        unknown("ld_ready", $sformatf("%b", ld_ready), core_rst_n ? "after reset" : "in reset");
      end
      if ($isunknown(st_valid)) begin
        unknown("st_valid", $sformatf("%b", st_valid), core_rst_n ? "after reset" : "in reset");
      end
    end
  end

  always @(negedge fabric_clk) begin
    #(FABRIC_PERIOD / 4.0);
    if (fabric_checked && !finished) begin
      samples++;
      if ($isunknown(ahb_hreadyout)) begin
        unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout),
                fabric_rst_n ? "after reset" : "in reset");
      end
      if ($isunknown(ahb_hresp)) begin
        unknown("ahb_hresp", $sformatf("%b", ahb_hresp), fabric_rst_n ? "after reset" : "in reset");
      end
      if ($isunknown(irq)) begin
        unknown("irq", $sformatf("%b", irq), fabric_rst_n ? "after reset" : "in reset");
      end
    end
  end

  // ==========================================================================
  // AHB-Lite reads
  // ==========================================================================

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hwdata = 'x;
  endtask

  // a single read, whose data must be known when the slave ends it
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    ahb_idle();
    #(FABRIC_PERIOD / 4.0);
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 20) begin
      @(negedge fabric_clk);
      #(FABRIC_PERIOD / 4.0);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      unknown($sformatf("ahb_hreadyout of a read of %03h", address), "never high", "after reset");
    end
    data = ahb_hrdata;
    samples++;
    if ($isunknown(ahb_hrdata)) begin
      unknown($sformatf("ahb_hrdata of a read of %03h", address), $sformatf("%h", ahb_hrdata),
              "after reset");
    end
    @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    realtime     fall;

    // every flip-flop, latch and memory starts unknown; data inputs stay unknown
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    ld_valid = 1'b0;
    ld_data = 'x;
    st_ready = 1'b1;
    ahb_idle();
    fall = $realtime;

    // a start that is not unknown would prove nothing
    fork
      begin
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        if (!$isunknown({ld_ready, st_valid})) begin
          finish_check("ld_ready and st_valid are known before the reset reaches them");
        end
      end
    join_none

    // both resets at their minimum lengths
    fork
      begin
        repeat (CORE_RESET_DEPTH) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        fabric_checked = 1'b1;
        repeat (FABRIC_RESET_CYCLES - 1) @(posedge fabric_clk);
        #(FABRIC_PERIOD / 4.0);
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        while ($realtime - fall < RESET_NS) begin
          @(posedge core_clk);
        end
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
      end
    join
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // idle, then wait for the fabric to see the core out of reset
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    data = CORE_RESET;
    for (int attempt = 0; attempt < 20 && (data & CORE_RESET) !== 32'd0; attempt++) begin
      ahb_read(REG_STATUS, data);
    end
    if ((data & CORE_RESET) !== 32'd0) begin
      finish_check($sformatf("STATUS.CORE_RESET still reads %h after reset", data));
    end

    for (int index = 0; index < NUMBER_OF_READS; index++) begin
      ahb_read(READ_ADDRESSES[12*index +: 12], data);
    end
    repeat (8) @(posedge fabric_clk);
    finish_check("");
  end

  initial begin
    #(WATCHDOG_NS);
    finish_check("watchdog: the sequence did not finish");
  end

endmodule
