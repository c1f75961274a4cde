// ============================================================================
// murrelet_pa_tb.sv : self-checking top-level testbench
// ============================================================================

module murrelet_pa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CMD_DEPTH  = 4096;
  localparam int PROG_DEPTH = 4096;
  localparam int BEAT_DEPTH = 8192;

  localparam logic [31:0] MAGIC_CMD  = 32'h4D50_4143;
  localparam logic [31:0] MAGIC_PROG = 32'h4D50_4150;
  localparam logic [31:0] MAGIC_LD   = 32'h4D50_414C;
  localparam logic [31:0] MAGIC_ST   = 32'h4D50_4153;

  // script operations
  localparam logic [7:0] OP_WRITE        = 8'h01;
  localparam logic [7:0] OP_READ         = 8'h02;
  localparam logic [7:0] OP_POLL         = 8'h03;
  localparam logic [7:0] OP_SEQ          = 8'h04;
  localparam logic [7:0] OP_PROGQ        = 8'h10;
  localparam logic [7:0] OP_STREAM       = 8'h11;
  localparam logic [7:0] OP_LD_DONE      = 8'h12;
  localparam logic [7:0] OP_LD_FLUSH     = 8'h13;
  localparam logic [7:0] OP_LD_MODE      = 8'h14;
  localparam logic [7:0] OP_ST_MODE      = 8'h15;
  localparam logic [7:0] OP_LD_BLOCKED   = 8'h16;
  localparam logic [7:0] OP_LD_COUNT     = 8'h17;
  localparam logic [7:0] OP_PROG_LATE    = 8'h18;
  localparam logic [7:0] OP_ST_WAIT      = 8'h20;
  localparam logic [7:0] OP_ST_QUIET     = 8'h21;
  localparam logic [7:0] OP_FIGURE       = 8'h22;
  localparam logic [7:0] OP_CAPTURE      = 8'h23;
  localparam logic [7:0] OP_PREFIX       = 8'h24;
  localparam logic [7:0] OP_IDLE         = 8'h30;
  localparam logic [7:0] OP_FIDLE        = 8'h31;
  localparam logic [7:0] OP_IRQ          = 8'h32;
  localparam logic [7:0] OP_CORE_RESET   = 8'h40;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h41;
  localparam logic [7:0] OP_BOTH_RESET   = 8'h42;
  localparam logic [7:0] OP_SWEEP_CORE   = 8'h43;
  localparam logic [7:0] OP_SWEEP_FABRIC = 8'h44;
  localparam logic [7:0] OP_SUMS_WATCH   = 8'h50;
  localparam logic [7:0] OP_OTHER_WAIT   = 8'h51;
  localparam logic [7:0] OP_HTRANS       = 8'h52;
  localparam logic [7:0] OP_MARK         = 8'h60;

  // expected AHB responses
  localparam int RESP_OKAY   = 0;
  localparam int RESP_WAITED = 1;
  localparam int RESP_ERROR  = 2;
  localparam int RESP_ANY    = 3;

  // reset flags
  localparam int CHECK_IN_RESET   = 1;
  localparam int BEATS_AT_RELEASE = 2;
  localparam int WRITE_AT_RELEASE = 4;
  localparam int WRITE_IN_RESET   = 8;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_START_PC   = 12'h00C;
  localparam logic [11:0] REG_SUMS       = 12'h01C;
  localparam logic [11:0] REG_IRQ_EN     = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
  localparam logic [31:0] ID_VALUE       = 32'h4D50_4131;

  localparam real FABRIC_PERIOD = 2.5;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          core_period;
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
  logic         other_ready;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // a single slave on the bus, beside a modelled other slave
  assign ahb_hready = ahb_hreadyout & other_ready;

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
    core_period = 0.9375;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.9375;
    end
    core_clk = 1'b0;
    #(0.11);
    forever begin
      #(core_period / 2.0);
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

  longint core_cycle;
  longint fabric_cycle;

  initial begin
    core_cycle = 0;
    fabric_cycle = 0;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // ==========================================================================
  // Results
  // ==========================================================================

  int    errors;
  int    error_limit;
  bit    finished;
  string case_name;

  // the verdict is the last line, whatever other processes still do
  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("bench: case %s, %0d core cycles, %0d errors", case_name, core_cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d, fabric cycle %0d, %0t)", message, core_cycle,
             fabric_cycle, $realtime);
    if (errors >= error_limit) begin
      finish_bench();
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [127:0] cmd_mem  [0:CMD_DEPTH-1];
  logic [63:0]  prog_mem [0:PROG_DEPTH-1];
  logic [127:0] ld_mem   [0:BEAT_DEPTH-1];
  logic [127:0] st_mem   [0:BEAT_DEPTH-1];
  int           cmd_count;
  int           prog_count;
  int           ld_count;
  int           st_count;
  longint       watchdog_ns;

  task automatic read_cases();
    string prefix;
    prefix = {"tests/cases/", case_name};
    cmd_mem[0] = '0;
    prog_mem[0] = '0;
    ld_mem[0] = '0;
    st_mem[0] = '0;
    $readmemh({prefix, ".cmd.hex"}, cmd_mem);
    $readmemh({prefix, ".prog.hex"}, prog_mem);
    $readmemh({prefix, ".ld.hex"}, ld_mem);
    $readmemh({prefix, ".st.hex"}, st_mem);

    // a missing or foreign file has no header
    if (cmd_mem[0][127:120] != 8'hA5 || cmd_mem[0][95:64] != MAGIC_CMD) begin
      fail({"no script header in ", prefix, ".cmd.hex"});
      finish_bench();
      return;
    end
    if (prog_mem[0][63:32] != MAGIC_PROG || ld_mem[0][127:96] != MAGIC_LD ||
        st_mem[0][127:96] != MAGIC_ST) begin
      fail({"no header in a data file of ", prefix});
      finish_bench();
      return;
    end
    cmd_count = int'(cmd_mem[0][111:96]);
    prog_count = int'(prog_mem[0][31:0]);
    ld_count = int'(ld_mem[0][31:0]);
    st_count = int'(st_mem[0][31:0]);
    watchdog_ns = longint'(cmd_mem[0][31:0]);
    if (cmd_count >= CMD_DEPTH || prog_count >= PROG_DEPTH || ld_count >= BEAT_DEPTH ||
        st_count >= BEAT_DEPTH || watchdog_ns == 0) begin
      fail("case file counts out of range");
      finish_bench();
      return;
    end
    $display("bench: case %s, %0d steps, %0d words, %0d load beats, %0d store beats",
             case_name, cmd_count, prog_count, ld_count, st_count);
  endtask

  // ==========================================================================
  // Load stream driver and store stream monitor
  // ==========================================================================

  logic [127:0] ld_queue [$];
  bit           ld_queue_ring [$];
  bit           ld_flush;
  int           ld_mode;
  int           ld_probability;
  bit           ld_taken;
  longint       ring_accepted;
  int           ld_next;

  int           st_mode;
  int           st_low;
  int           st_high;
  int           st_phase;
  bit           st_taken;
  int           st_next;
  bit           capture;
  logic [127:0] captured [$];
  longint       st_time [0:BEAT_DEPTH-1];
  bit           st_held;
  logic [127:0] st_held_data;

  bit           checks_on;
  bit           ld_ready_seen;
  longint       window_from;
  longint       window_to;

  initial begin
    ld_valid = 1'b0;
    ld_data = '0;
    st_ready = 1'b0;
    ld_flush = 1'b0;
    ld_mode = 0;
    ld_probability = 128;
    ld_taken = 1'b0;
    ring_accepted = 0;
    ld_next = 0;
    st_mode = 0;
    st_low = 0;
    st_high = 0;
    st_phase = 0;
    st_taken = 1'b0;
    st_next = 0;
    capture = 1'b0;
    st_held = 1'b0;
    checks_on = 1'b0;
    window_from = 6;
    window_to = 64'h7FFF_FFFF_FFFF;
  end

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // inputs change at the falling edge and outputs are sampled a quarter period before the rising edge
  always @(negedge core_clk) begin
    core_drive();
    #(core_period / 4.0);
    core_sample();
  end

  task automatic core_drive();
    bit present;

    // load stream
    if (ld_taken) begin
      if (ld_queue_ring[0]) begin
        ring_accepted++;
      end
      void'(ld_queue.pop_front());
      void'(ld_queue_ring.pop_front());
    end
    if (ld_flush) begin
      ld_queue.delete();
      ld_queue_ring.delete();
      ld_flush = 1'b0;
      ld_valid = 1'b0;
    end
    if (!ld_valid || ld_taken) begin
      present = ld_queue.size() > 0;
      if (present && ld_mode == 1) begin
        present = $urandom_range(255) < ld_probability;
      end
      ld_valid = present;
      ld_data = present ? ld_queue[0] : random_beat();
    end

    // store stream
    case (st_mode)
      0: st_ready = 1'b1;
      1: st_ready = $urandom_range(255) < st_low;
      default: begin
        st_phase++;
        if (st_phase >= st_low + st_high) begin
          st_phase = 0;
        end
        st_ready = st_phase >= st_low;
      end
    endcase
  endtask

  task automatic core_sample();
    ld_taken = ld_valid && ld_ready;
    ld_ready_seen = ld_ready;
    st_taken = st_valid && st_ready;
    if (!checks_on) begin
      return;
    end

    // reset window
    if (core_cycle >= window_from && core_cycle <= window_to) begin
      if (ld_ready) begin
        fail("ld_ready high in core reset");
      end
      if (st_valid) begin
        fail("st_valid high in core reset");
      end
      st_held = 1'b0;
      return;
    end

    // a beat on offer stays until taken
    if (st_held) begin
      if (!st_valid) begin
        fail("st_valid fell before the beat was taken");
      end else if (st_data !== st_held_data) begin
        fail($sformatf("st_data changed while waiting: %h then %h", st_held_data, st_data));
      end
    end
    st_held = st_valid && !st_ready;
    st_held_data = st_data;

    if (st_taken) begin
      store_beat(st_data);
    end
  endtask

  task automatic store_beat(input logic [127:0] beat);
    if (capture) begin
      captured.push_back(beat);
      return;
    end
    if (st_next >= st_count) begin
      fail($sformatf("unexpected store beat %h", beat));
      return;
    end
    if (beat !== st_mem[st_next + 1]) begin
      fail($sformatf("store beat %0d: expected %h, seen %h", st_next, st_mem[st_next + 1], beat));
    end
    st_time[st_next] = core_cycle;
    st_next++;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          expect_response;
    logic [31:0] data;
    logic [31:0] mask;
  } transfer_t;

  transfer_t   transfers [$];
  int          result_response [$];
  logic [31:0] result_data [$];
  bit          ahb_data_phase;
  bit          ahb_aborted;
  bit          fabric_in_reset;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    other_ready = 1'b1;
    ahb_data_phase = 1'b0;
    fabric_in_reset = 1'b1;
  end

  task automatic ahb_idle_bus();
    ahb_hsel = $urandom_range(1);
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic ahb_address(input transfer_t transfer);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = transfer.address;
    ahb_hwrite = transfer.write;
    ahb_hsize = transfer.size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  // one transfer's end: response and data against what the script expects
  task automatic ahb_complete(input transfer_t transfer, input int waits, input bit error_first);
    int response;
    string name;
    name = $sformatf("%s %03h", transfer.write ? "write" : "read", transfer.address);
    response = ahb_hresp ? RESP_ERROR : (waits > 0 ? RESP_WAITED : RESP_OKAY);
    if (ahb_hresp && (!error_first || waits < 1)) begin
      fail({name, ": ERROR response without its first cycle"});
    end
    case (transfer.expect_response)
      RESP_OKAY: begin
        if (response != RESP_OKAY) begin
          fail($sformatf("%s: expected OKAY with no wait state, seen response %0d after %0d waits",
                         name, response, waits));
        end
      end
      RESP_WAITED: begin
        if (response != RESP_WAITED) begin
          fail($sformatf("%s: expected OKAY after wait states, seen response %0d after %0d waits",
                         name, response, waits));
        end
      end
      RESP_ERROR: begin
        if (response != RESP_ERROR) begin
          fail($sformatf("%s: expected ERROR, seen OKAY after %0d waits", name, waits));
        end
      end
      default: ;
    endcase
    if (!transfer.write && response != RESP_ERROR && transfer.expect_response != RESP_ERROR) begin
      if ((ahb_hrdata & transfer.mask) !== transfer.data) begin
        fail($sformatf("%s: expected %h under mask %h, seen %h", name, transfer.data,
                       transfer.mask, ahb_hrdata));
      end
    end
    result_response.push_back(response);
    result_data.push_back(ahb_hrdata);
  endtask

  // issues the queued transfers back to back; a fabric reset abandons them
  task automatic ahb_run();
    int        issued;
    int        count;
    bit        phase;
    transfer_t current;
    int        waits;
    bit        error_first;
    bit        hready;
    count = transfers.size();
    issued = 0;
    phase = 1'b0;
    waits = 0;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    result_response.delete();
    result_data.delete();
    while (issued < count || phase) begin
      @(negedge fabric_clk);
      if (issued < count) begin
        ahb_address(transfers[issued]);
      end else begin
        ahb_idle_bus();
      end
      ahb_hwdata = (phase && current.write) ? current.wdata : $urandom;
      #(FABRIC_PERIOD / 4.0);
      if (!fabric_rst_n || fabric_in_reset) begin
        ahb_aborted = 1'b1;
        ahb_data_phase = 1'b0;
        break;
      end
      hready = ahb_hready;
      if (phase) begin
        if (hready) begin
          ahb_complete(current, waits, error_first);
          phase = 1'b0;
        end else begin
          if (error_first && !ahb_hresp) begin
            fail("ERROR response lost its second cycle");
          end
          if (!ahb_hresp) begin
            if (waits > 200) begin
              fail($sformatf("transfer to %03h never ends", current.address));
              phase = 1'b0;
            end
          end
          error_first = ahb_hresp;
          waits++;
        end
      end
      if (hready && issued < count) begin
        current = transfers[issued];
        issued++;
        phase = 1'b1;
        waits = 0;
        error_first = 1'b0;
      end
      @(posedge fabric_clk);
      ahb_data_phase = phase;
    end
    ahb_data_phase = 1'b0;
    @(negedge fabric_clk);
    ahb_idle_bus();
    ahb_hwdata = $urandom;
    transfers.delete();
  endtask

  function automatic transfer_t make_transfer(input bit write, input logic [11:0] address,
                                              input logic [31:0] data, input logic [31:0] mask,
                                              input logic [2:0] size, input int expect_response);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.wdata = data;
    transfer.size = size;
    transfer.expect_response = expect_response;
    transfer.data = data & mask;
    transfer.mask = mask;
    return transfer;
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input int expect_response, output int response);
    transfers.push_back(make_transfer(1'b1, address, data, '1, 3'd2, expect_response));
    ahb_run();
    response = ahb_aborted ? -1 : result_response[0];
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    transfers.push_back(make_transfer(1'b0, address, '0, '0, 3'd2, RESP_OKAY));
    ahb_run();
    data = result_data[0];
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] mask);
    transfers.push_back(make_transfer(1'b0, address, data, mask, 3'd2, RESP_OKAY));
    ahb_run();
  endtask

  // a core-bound write retried until the core takes it
  task automatic ahb_write_retry(input logic [11:0] address, input logic [31:0] data);
    int response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ahb_write(address, data, RESP_ANY, response);
      if (response == RESP_WAITED) begin
        return;
      end
      if (response == RESP_OKAY) begin
        fail($sformatf("core-bound write to %03h ended with no wait state", address));
        return;
      end
    end
    fail($sformatf("core-bound write to %03h refused 40 times", address));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] data,
                      input logic [31:0] mask, input int timeout);
    logic [31:0] value;
    for (int attempt = 0; attempt < timeout; attempt++) begin
      ahb_read(address, value);
      if ((value & mask) == data) begin
        return;
      end
    end
    fail($sformatf("poll of %03h for %h under mask %h timed out, last %h", address, data, mask,
                   value));
  endtask

  // ==========================================================================
  // Fabric-side checks in every cycle
  // ==========================================================================

  int fabric_reset_cycles;

  initial fabric_reset_cycles = 0;

  always @(negedge fabric_clk) begin
    #(FABRIC_PERIOD / 4.0);
    if (checks_on) begin
      if (!fabric_rst_n) begin
        fabric_reset_cycles++;
        if (fabric_reset_cycles > 1) begin
          if (!ahb_hreadyout || ahb_hresp) begin
            fail("AHB slave not ready and OKAY in fabric reset");
          end
          if (irq) begin
            fail("irq high in fabric reset");
          end
        end
      end else begin
        fabric_reset_cycles = 0;
        if (!ahb_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
          fail("AHB slave not ready and OKAY with no transfer of its own");
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // fabric_rst_n changes a little after a rising edge, like any AHB input
  task automatic fabric_reset_edge(input logic value);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4.0);
    fabric_rst_n = value;
    fabric_in_reset = !value;
  endtask

  task automatic core_reset_assert();
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    window_from = core_cycle + 6;
    window_to = 64'h7FFF_FFFF_FFFF;
    ld_flush = 1'b1;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    window_to = core_cycle + 7;
  endtask

  task automatic queue_ring_beats(input int count);
    for (int index = 0; index < count; index++) begin
      if (ld_next >= ld_count) begin
        fail("script asks for more load beats than the case holds");
        return;
      end
      ld_queue.push_back(ld_mem[ld_next + 1]);
      ld_queue_ring.push_back(1'b1);
      ld_next++;
    end
  endtask

  task automatic core_reset_pulse(input int cycles, input int flags, input logic [31:0] data,
                                  input logic [11:0] address);
    realtime fall;
    int response;
    @(posedge core_clk);
    core_reset_assert();
    fall = $realtime;

    if ((flags & CHECK_IN_RESET) != 0) begin
      // the fabric sees the reset within five core edges and four fabric
      // cycles; the reset has cleared both sticky errors by then
      #(core_period * 6.0 + FABRIC_PERIOD * 5.0);
      ahb_expect(REG_STATUS, 32'h2, 32'h33);
      ahb_write(address, data, RESP_ERROR, response);
      ahb_expect(REG_ID, ID_VALUE, '1);
    end

    while ($realtime - fall < cycles * core_period || $realtime - fall < 12.0 * FABRIC_PERIOD) begin
      #(core_period / 8.0);
    end
    if ((flags & BEATS_AT_RELEASE) != 0) begin
      queue_ring_beats(int'(data));
    end
    core_reset_release();

    if ((flags & WRITE_AT_RELEASE) != 0) begin
      // the fabric still sees the core in reset
      ahb_write(address, data, RESP_ERROR, response);
      ahb_expect(REG_ID, ID_VALUE, '1);
      ahb_write_retry(address, data);
    end
  endtask

  task automatic fabric_reset_pulse(input int cycles, input int flags, input logic [31:0] data,
                                    input logic [11:0] address);
    fabric_reset_edge(1'b0);
    if ((flags & WRITE_IN_RESET) != 0) begin
      // transfers offered in reset are not taken
      @(negedge fabric_clk);
      ahb_address(make_transfer(1'b1, address, data, '1, 3'd2, RESP_OKAY));
      @(negedge fabric_clk);
      ahb_address(make_transfer(1'b1, REG_IRQ_EN, 1, '1, 3'd2, RESP_OKAY));
      ahb_hwdata = data;
      @(negedge fabric_clk);
      ahb_idle_bus();
      ahb_hwdata = 1;
    end
    repeat (cycles - 1) @(posedge fabric_clk);
    if ((flags & BEATS_AT_RELEASE) != 0) begin
      queue_ring_beats(int'(data));
    end
    fabric_reset_edge(1'b1);
  endtask

  task automatic both_reset_pulse(input int cycles);
    realtime fall;
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 4.0);
    fabric_rst_n = 1'b0;
    fabric_in_reset = 1'b1;
    core_rst_n = 1'b0;
    window_from = core_cycle + 6;
    window_to = 64'h7FFF_FFFF_FFFF;
    ld_flush = 1'b1;
    fall = $realtime;
    repeat (11) @(posedge fabric_clk);
    fabric_reset_edge(1'b1);
    while ($realtime - fall < cycles * core_period) begin
      #(core_period / 16.0);
    end
    core_reset_release();
  endtask

  // ==========================================================================
  // Reset sweeps over a command crossing
  // ==========================================================================

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric_cycles(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic finish_short_run(input int allowed_a, input int allowed_b, input int first,
                                  input string label);
    int seen;
    poll(REG_STATUS, 0, 32'h1, 2000);
    wait_core_cycles(40);
    seen = captured.size();
    if (seen != 1) begin
      fail($sformatf("%s: %0d sum beats after one START", label, seen));
    end else if (!((allowed_a != 0 && captured[0] === st_mem[first + 1]) ||
                   (allowed_b != 0 && captured[0] === st_mem[first + 2]))) begin
      fail($sformatf("%s: sum beat %h is from neither program", label, captured[0]));
    end
    captured.delete();
  endtask

  task automatic sweep_core(input int points, input logic [7:0] pc_a, input logic [7:0] pc_b,
                            input int first);
    int response;
    realtime offset;
    realtime fall;
    capture = 1'b1;
    captured.delete();
    for (int point = 0; point < points; point++) begin
      ahb_write(REG_START_PC, {24'd0, pc_a}, RESP_WAITED, response);

      // the reset falls at a swept time from the write's address phase
      offset = point * core_period / 2.0 - 1.0;
      fork
        begin
          ahb_write(REG_START_PC, {24'd0, pc_b}, RESP_ANY, response);
        end
        begin
          @(negedge fabric_clk);
          if (offset > 0) begin
            #(offset);
          end
          core_rst_n = 1'b0;
          window_from = core_cycle + 6;
          window_to = 64'h7FFF_FFFF_FFFF;
          fall = $realtime;
        end
      join
      if (response < 0) begin
        fail("core-bound write abandoned in a core reset");
      end
      while ($realtime - fall < 32.0 * core_period || $realtime - fall < 12.0 * FABRIC_PERIOD) begin
        #(core_period / 8.0);
      end
      core_reset_release();
      poll(REG_STATUS, 0, 32'h3, 100);
      ahb_write_retry(REG_CTRL, 1);

      // an acknowledged write has taken effect, a refused one may have
      finish_short_run(response == RESP_WAITED ? 0 : 1, 1, first,
                       $sformatf("core sweep point %0d", point));
      ahb_expect(REG_IRQ_STATUS, 1, 1);
      ahb_write(REG_IRQ_STATUS, 1, RESP_OKAY, response);
    end
    capture = 1'b0;
    st_next = first + 2;
  endtask

  task automatic sweep_fabric(input int points, input logic [7:0] pc_a, input int first);
    int response;
    int seen;
    capture = 1'b1;
    captured.delete();
    ahb_write(REG_START_PC, {24'd0, pc_a}, RESP_WAITED, response);
    for (int point = 0; point < points; point++) begin
      fork
        begin
          ahb_write(REG_CTRL, 1, RESP_ANY, response);
        end
        begin
          @(negedge fabric_clk);
          repeat (point) @(posedge fabric_clk);
          fabric_reset_edge(1'b0);
        end
      join
      wait_fabric_cycles(12);
      fabric_reset_edge(1'b1);
      wait_core_cycles(60);

      // a START ended with OKAY ran once, one cut short ran at most once
      seen = captured.size();
      if (seen > 1 || (response == RESP_WAITED && seen != 1)) begin
        fail($sformatf("fabric sweep point %0d: %0d sum beats after a START that ended with %0d",
                       point, seen, response));
      end
      for (int index = 0; index < seen; index++) begin
        if (captured[index] !== st_mem[first + 1]) begin
          fail($sformatf("fabric sweep point %0d: sum beat %h", point, captured[index]));
        end
      end
      captured.delete();
      ahb_expect(REG_IRQ_STATUS, 0, 1);
      ahb_expect(REG_START_PC, 0, '1);
      poll(REG_STATUS, 0, 32'h1, 100);
      ahb_write_retry(REG_CTRL, 1);
      finish_short_run(1, 0, first, $sformatf("fabric sweep point %0d", point));
      ahb_expect(REG_IRQ_STATUS, 1, 1);
      ahb_write(REG_IRQ_STATUS, 1, RESP_OKAY, response);
    end
    capture = 1'b0;
  endtask

  // ==========================================================================
  // Both resets over a crossing
  // ==========================================================================

  localparam int BOTH_WRITE_POINTS = 40;

  // core and fabric edges repeat every 3 fabric cycles (8 core cycles)
  task automatic align_clocks();
    do begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD / 4.0);
    end while (fabric_cycle % 3 != 0);
  endtask

  // AHB-Lite lets HRESETn fall at any time; only its release follows an edge
  task automatic both_reset_fall(output realtime fall);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_in_reset = 1'b1;
    window_from = core_cycle + 6;
    window_to = 64'h7FFF_FFFF_FFFF;
    fall = $realtime;
  endtask

  // Both are released together, at the first fabric edge after both minimum
  // lengths, so that the core is still in reset when the next transfer starts.
  task automatic both_reset_release(input realtime fall);
    int edges;
    edges = 0;
    while (edges < 12 || $realtime + FABRIC_PERIOD / 4.0 - fall < 30.0 ||
           $realtime + FABRIC_PERIOD / 4.0 - fall < 32.0 * core_period) begin
      @(posedge fabric_clk);
      edges++;
    end
    #(FABRIC_PERIOD / 4.0);
    fabric_rst_n = 1'b1;
    fabric_in_reset = 1'b0;
    core_reset_release();
  endtask

  task automatic run_and_collect();
    ahb_write_retry(REG_CTRL, 1);
    poll(REG_STATUS, 0, 32'h1, 2000);
    wait_core_cycles(40);
  endtask

  task automatic clear_done();
    int response;
    ahb_expect(REG_IRQ_STATUS, 1, 1);
    ahb_write(REG_IRQ_STATUS, 1, RESP_OKAY, response);
  endtask

  // state seen once the core is out of reset again
  task automatic after_both_resets(input int beats_at_release, input string label);
    poll(REG_STATUS, 0, 32'h33, 100);
    ahb_expect(REG_SUMS, 0, 32'hFFFF);
    wait_core_cycles(60);
    ahb_expect(REG_IRQ_STATUS, 0, 1);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq is %b after both resets", label, irq));
    end
    if (captured.size() != beats_at_release) begin
      fail($sformatf("%s: %0d store beats after both resets ended, before a START was taken",
                     label, captured.size() - beats_at_release));
    end
  endtask

  // Both resets fall together in each half core period of a START_PC write.
  // Whatever the write's end, both resets return the core's START_PC to 0, so
  // the next START runs the program at 0, seen once after a quiet reset.
  task automatic sweep_both_write(input int points, input logic [7:0] pc_a, input logic [7:0] pc_b,
                                  input int first);
    int           response;
    int           taken;
    int           refused;
    int           cut;
    realtime      fall;
    string        label;
    logic [127:0] reference [$];
    capture = 1'b1;
    captured.delete();

    // the program at 0
    both_reset_pulse(32);
    poll(REG_STATUS, 0, 32'h33, 100);
    run_and_collect();
    reference = captured;
    captured.delete();
    if (reference.size() == 1 &&
        (reference[0] === st_mem[first + 1] || reference[0] === st_mem[first + 2])) begin
      fail("both resets left START_PC at a program's address, not at 0");
    end
    clear_done();

    taken = 0;
    refused = 0;
    cut = 0;
    for (int point = 0; point < points; point++) begin
      label = $sformatf("both-reset write sweep point %0d", point);
      ahb_write(REG_START_PC, {24'd0, pc_a}, RESP_WAITED, response);

      // the first point falls 0.625 ns before the address phase is driven
      align_clocks();
      fork
        begin
          ahb_write(REG_START_PC, {24'd0, pc_b}, RESP_ANY, response);
        end
        begin
          #(point * core_period / 2.0);
          both_reset_fall(fall);
        end
      join
      case (response)
        RESP_WAITED: taken++;
        RESP_ERROR:  refused++;
        -1:          cut++;
        default:     fail($sformatf("%s: core-bound write ended with no wait state", label));
      endcase
      both_reset_release(fall);

      // a core-bound write in the first cycle finds the core in reset
      transfers.push_back(make_transfer(1'b1, REG_START_PC, {24'd0, pc_b}, '1, 3'd2, RESP_ERROR));
      transfers.push_back(make_transfer(1'b0, REG_ID, ID_VALUE, '1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_STATUS, 0, 32'h1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_IRQ_STATUS, 0, 32'h1, 3'd2, RESP_OKAY));
      ahb_run();
      after_both_resets(0, label);

      // neither START_PC survives
      captured.delete();
      run_and_collect();
      if (captured.size() != reference.size()) begin
        fail($sformatf("%s: %0d store beats after START, %0d from the program at 0", label,
                       captured.size(), reference.size()));
      end else begin
        for (int index = 0; index < captured.size(); index++) begin
          if (captured[index] !== reference[index]) begin
            fail($sformatf("%s: beat %h is not from the program at 0", label, captured[index]));
          end
        end
      end
      captured.delete();
      clear_done();
    end

    $display("bench: both resets over a START_PC write, %0d points: %0d taken, %0d refused, %0d cut",
             points, taken, refused, cut);
    if (taken == 0 || refused + cut == 0) begin
      fail("both-reset write sweep does not span the write");
    end
    capture = 1'b0;
  endtask

  // Both resets fall together in each half core period from a few cycles
  // before a run's sum beat until after the fabric has seen its done toggle.
  task automatic sweep_both_done(input logic [7:0] pc_a, input int first);
    int      response;
    int      start_cut;
    int      before_beat;
    int      in_crossing;
    int      after_done;
    int      first_point;
    int      last_point;
    int      beats_at_release;
    bit      irq_at_fall;
    realtime start;
    realtime beat_time;
    realtime irq_time;
    realtime fall;
    string   label;
    capture = 1'b1;
    captured.delete();

    // times of the sum beat and of irq on a run without reset
    ahb_write_retry(REG_START_PC, {24'd0, pc_a});
    ahb_write(REG_IRQ_EN, 1, RESP_OKAY, response);
    align_clocks();
    start = $realtime;
    beat_time = 0;
    irq_time = 0;
    fork
      begin
        ahb_write(REG_CTRL, 1, RESP_WAITED, response);
      end
      begin
        for (int cycle = 0; cycle < 2000 && captured.size() == 0; cycle++) begin
          @(posedge core_clk);
        end
        beat_time = $realtime;
        for (int cycle = 0; cycle < 100 && !irq; cycle++) begin
          @(posedge fabric_clk);
          #(FABRIC_PERIOD / 4.0);
        end
        irq_time = $realtime;
      end
    join
    if (captured.size() != 1 || !irq) begin
      fail("run before the both-reset done sweep gave no sum beat or no irq");
    end
    finish_short_run(1, 0, first, "both-reset done sweep, run without reset");
    clear_done();
    first_point = int'((beat_time - start) / (core_period / 2.0)) - 16;
    last_point = int'((irq_time - start) / (core_period / 2.0)) + 4;
    if (first_point < 0) begin
      first_point = 0;
    end

    start_cut = 0;
    before_beat = 0;
    in_crossing = 0;
    after_done = 0;
    for (int point = first_point; point <= last_point; point++) begin
      label = $sformatf("both-reset done sweep point %0d", point);
      align_clocks();
      fork
        begin
          ahb_write(REG_CTRL, 1, RESP_ANY, response);
        end
        begin
          #(point * core_period / 2.0);
          irq_at_fall = irq;
          both_reset_fall(fall);
        end
      join
      if (response == RESP_OKAY) begin
        fail($sformatf("%s: START ended with no wait state", label));
      end else if (response != RESP_WAITED) begin
        start_cut++;
      end
      both_reset_release(fall);
      beats_at_release = captured.size();

      // IRQ_EN written in the first cycles lets a late done show on irq
      transfers.push_back(make_transfer(1'b1, REG_CTRL, 1, '1, 3'd2, RESP_ERROR));
      transfers.push_back(make_transfer(1'b1, REG_IRQ_EN, 1, '1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_IRQ_EN, 1, '1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_START_PC, 0, '1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_ID, ID_VALUE, '1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_STATUS, 0, 32'h1, 3'd2, RESP_OKAY));
      transfers.push_back(make_transfer(1'b0, REG_IRQ_STATUS, 0, 32'h1, 3'd2, RESP_OKAY));
      ahb_run();
      after_both_resets(beats_at_release, label);

      // a START cut short, or a run cut by the resets, gave its one sum beat or none
      if (captured.size() > 1) begin
        fail($sformatf("%s: %0d sum beats from one START", label, captured.size()));
      end else if (captured.size() == 1 && captured[0] !== st_mem[first + 1]) begin
        fail($sformatf("%s: sum beat %h", label, captured[0]));
      end
      if (captured.size() == 0) begin
        before_beat++;
      end else if (!irq_at_fall) begin
        in_crossing++;
      end else begin
        after_done++;
      end
      captured.delete();

      // both resets cleared START_PC, and the next point starts from this run
      ahb_write_retry(REG_START_PC, {24'd0, pc_a});
      ahb_write_retry(REG_CTRL, 1);
      finish_short_run(1, 0, first, label);
      clear_done();
    end

    $display("bench: both resets over a run's done, points %0d to %0d: START cut %0d times, %0d before the sum beat, %0d before irq, %0d after",
             first_point, last_point, start_cut, before_beat, in_crossing, after_done);
    if (before_beat == 0 || in_crossing == 0 || after_done == 0) begin
      fail("both-reset done sweep does not span the sum beat and the done crossing");
    end
    ahb_write(REG_IRQ_EN, 0, RESP_OKAY, response);
    capture = 1'b0;
  endtask

  // ==========================================================================
  // Instruction beat at the end of a run
  // ==========================================================================

  // The run is active until its last sum beat is in the store FIFO, so a beat
  // for the instruction SRAM taken a few edges before that beat is offered
  // must still be discarded. The distance to the last sum beat is measured,
  // because the check is void if the beat is taken too early or too late.
  task automatic prog_late(input int beat, input int delay, input int word, input int distance);
    int cycles;
    cycles = 0;
    while (st_next < beat && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (st_next < beat) begin
      fail($sformatf("store beat %0d never came", beat));
      return;
    end
    repeat (delay) @(posedge core_clk);
    ld_queue.push_back({$urandom, $urandom, prog_mem[word + 1]});
    ld_queue_ring.push_back(1'b0);

    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!ld_taken && cycles < 100);
    if (!ld_taken) begin
      fail("instruction beat at the end of a run never taken");
      return;
    end

    cycles = 0;
    while (st_next < beat + 1 && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles != distance) begin
      fail($sformatf("instruction beat taken %0d edges before the last sum beat left, expected %0d",
                     cycles, distance));
    end
  endtask

  // ==========================================================================
  // Special AHB sequences
  // ==========================================================================

  task automatic sums_watch(input int reads, input logic [15:0] first_value,
                            input logic [15:0] last_value);
    logic [15:0] previous;
    logic [15:0] value;
    int distinct;
    for (int index = 0; index < reads; index++) begin
      transfers.push_back(make_transfer(1'b0, REG_SUMS, 0, 0, 3'd2, RESP_OKAY));
    end
    ahb_run();
    previous = first_value;
    distinct = 0;
    for (int index = 0; index < result_data.size(); index++) begin
      value = result_data[index][15:0];
      if (16'(value - first_value) > 16'(last_value - first_value)) begin
        fail($sformatf("SUMS read %h outside %h to %h", value, first_value, last_value));
      end else if (16'(value - previous) > 16'd8) begin
        fail($sformatf("SUMS read %h after %h: not monotonic or torn", value, previous));
      end
      if (value != previous) begin
        distinct++;
      end
      previous = value;
    end
    if (distinct < 20) begin
      fail($sformatf("SUMS changed only %0d times while counting", distinct));
    end
  endtask

  task automatic other_slave_wait(input logic [11:0] address, input logic [31:0] data,
                                  input int waits);
    transfer_t mine;
    mine = make_transfer(1'b1, address, data, '1, 3'd2, RESP_OKAY);

    // address phase for another slave
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h800;
    ahb_hwrite = 1'b1;
    @(posedge fabric_clk);

    // its wait states hold this slave's address phase
    for (int cycle = 0; cycle < waits; cycle++) begin
      @(negedge fabric_clk);
      other_ready = 1'b0;
      ahb_address(mine);
      ahb_hwdata = ~data;
      @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    other_ready = 1'b1;
    ahb_address(mine);
    @(posedge fabric_clk);
    ahb_data_phase = 1'b1;

    @(negedge fabric_clk);
    ahb_idle_bus();
    ahb_hwdata = data;
    #(FABRIC_PERIOD / 4.0);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("write after another slave's wait states was not OKAY at once");
    end
    @(posedge fabric_clk);
    ahb_data_phase = 1'b0;
  endtask

  task automatic htrans_idle_busy(input logic [11:0] address, input logic [31:0] data);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = cycle[0] ? 2'b01 : 2'b00;
      ahb_haddr = address;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_hwdata = data;
      @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    ahb_idle_bus();
    ahb_hwdata = data;
    @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_script();
    int          step;
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [15:0] argument;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] aux;
    int          response;
    longint      start;
    step = 1;
    while (step <= cmd_count) begin
      op = cmd_mem[step][127:120];
      flags = cmd_mem[step][119:112];
      argument = cmd_mem[step][111:96];
      data = cmd_mem[step][95:64];
      mask = cmd_mem[step][63:32];
      aux = cmd_mem[step][31:0];
      step++;
      case (op)
        OP_WRITE: begin
          transfers.push_back(make_transfer(1'b1, argument[11:0], data, '1, flags[2:0], int'(aux)));
          ahb_run();
        end
        OP_READ: begin
          transfers.push_back(make_transfer(1'b0, argument[11:0], data, mask, flags[2:0], int'(aux)));
          ahb_run();
        end
        OP_POLL: poll(argument[11:0], data, mask, int'(aux));
        OP_SEQ: begin
          for (int index = 0; index < int'(argument); index++) begin
            if (cmd_mem[step][127:120] != OP_WRITE && cmd_mem[step][127:120] != OP_READ) begin
              fail($sformatf("step %0d: only transfers may follow SEQ", step));
            end
            transfers.push_back(make_transfer(cmd_mem[step][127:120] == OP_WRITE,
                                              cmd_mem[step][107:96], cmd_mem[step][95:64],
                                              cmd_mem[step][127:120] == OP_WRITE ? '1 : cmd_mem[step][63:32],
                                              cmd_mem[step][114:112], int'(cmd_mem[step][31:0])));
            step++;
          end
          ahb_run();
        end
        OP_PROGQ: begin
          for (int index = 0; index < int'(argument); index++) begin
            ld_queue.push_back({$urandom, $urandom, prog_mem[int'(data) + index + 1]});
            ld_queue_ring.push_back(1'b0);
          end
        end
        OP_STREAM: queue_ring_beats(int'(argument));
        OP_LD_DONE: begin
          start = core_cycle;
          while (ld_queue.size() > 0 && core_cycle - start < longint'(aux)) begin
            @(posedge core_clk);
          end
          if (ld_queue.size() > 0) begin
            fail($sformatf("load stream stalled with %0d beats left", ld_queue.size()));
          end
          @(posedge core_clk);
        end
        OP_LD_FLUSH: begin
          ld_flush = 1'b1;
          @(posedge core_clk);
        end
        OP_LD_MODE: begin
          ld_mode = int'(flags);
          ld_probability = int'(data);
        end
        OP_ST_MODE: begin
          st_mode = int'(flags);
          st_low = int'(data);
          st_high = int'(mask);
        end
        OP_LD_BLOCKED: begin
          // the driver offers the beat at the next falling edge
          wait_core_cycles(2);
          start = ring_accepted;
          for (int cycle = 0; cycle < int'(argument); cycle++) begin
            @(posedge core_clk);
            if (ld_ready_seen || !ld_valid) begin
              fail("ld_ready high while the slot that the next beat targets is taken");
              break;
            end
          end
          if (ring_accepted != start) begin
            fail("a beat was taken while ld_ready had to be low");
          end
        end
        OP_LD_COUNT: begin
          if (ring_accepted != longint'(data)) begin
            fail($sformatf("%0d ring beats taken, expected %0d", ring_accepted, data));
          end
        end
        OP_PROG_LATE: prog_late(int'(data), int'(argument), int'(mask), int'(aux));
        OP_ST_WAIT: begin
          start = core_cycle;
          while (st_next < int'(data) && core_cycle - start < longint'(aux)) begin
            @(posedge core_clk);
          end
          if (st_next < int'(data)) begin
            fail($sformatf("store stream stopped at beat %0d of %0d", st_next, data));
          end
        end
        OP_ST_QUIET: begin
          for (int cycle = 0; cycle < int'(argument); cycle++) begin
            @(posedge core_clk);
            if (st_valid) begin
              fail("store beat offered after the last expected one");
              break;
            end
          end
        end
        OP_FIGURE: begin
          if (int'(mask) <= int'(data) || int'(mask) >= st_next) begin
            fail("figure window outside the received beats");
          end else begin
            start = st_time[int'(mask)] - st_time[int'(data)];
            start = (start + (longint'(mask - data) / 2)) / longint'(mask - data);
            $display("FIGURE dot_cycles %0d", start);
            if (start > longint'(aux)) begin
              fail($sformatf("%0d core cycles per dot product, more than %0d", start, aux));
            end
          end
        end
        OP_CAPTURE: begin
          capture = flags[0];
          captured.delete();
        end
        OP_PREFIX: begin
          capture = 1'b0;
          if (captured.size() > int'(mask)) begin
            fail($sformatf("%0d beats from a run cut by reset, at most %0d expected",
                           captured.size(), mask));
          end
          for (int index = 0; index < captured.size() && index < int'(mask); index++) begin
            if (captured[index] !== st_mem[int'(data) + index + 1]) begin
              fail($sformatf("beat %0d of a run cut by reset: expected %h, seen %h", index,
                             st_mem[int'(data) + index + 1], captured[index]));
            end
          end
          captured.delete();
          st_next = int'(data) + int'(mask);
        end
        OP_IDLE: wait_core_cycles(int'(argument));
        OP_FIDLE: wait_fabric_cycles(int'(argument));
        OP_IRQ: begin
          @(negedge fabric_clk);
          #(FABRIC_PERIOD / 4.0);
          if (irq !== data[0]) begin
            fail($sformatf("irq is %b, expected %b", irq, data[0]));
          end
        end
        OP_CORE_RESET: core_reset_pulse(int'(argument), int'(flags), data, mask[11:0]);
        OP_FABRIC_RESET: fabric_reset_pulse(int'(argument), int'(flags), data, mask[11:0]);
        OP_BOTH_RESET: both_reset_pulse(int'(argument));
        OP_SWEEP_CORE: sweep_core(int'(argument), data[7:0], mask[7:0], int'(aux));
        OP_SWEEP_FABRIC: begin
          sweep_fabric(int'(argument), data[7:0], int'(aux));
          sweep_both_write(BOTH_WRITE_POINTS, data[7:0], mask[7:0], int'(aux));
          sweep_both_done(data[7:0], int'(aux));
        end
        OP_SUMS_WATCH: sums_watch(int'(argument), data[15:0], mask[15:0]);
        OP_OTHER_WAIT: other_slave_wait(argument[11:0], data, int'(mask));
        OP_HTRANS: htrans_idle_busy(argument[11:0], data);
        OP_MARK: if (!finished) $display("bench: step %0d, part %h, core cycle %0d", step - 1, data, core_cycle);
        default: begin
          fail($sformatf("step %0d: unknown operation %h", step - 1, op));
          finish_bench();
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_case();
    string   test;
    int      seed;
    realtime fall;

    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case_name = test;
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_s%0d", test, seed);
    end
    read_cases();
    if (finished) begin
      return;
    end

    // both resets held past their minimum lengths
    fall = $realtime;
    repeat (16) @(posedge fabric_clk);
    while ($realtime - fall < 40.0 * core_period) begin
      @(posedge core_clk);
    end
    checks_on = 1'b1;
    fabric_reset_edge(1'b1);
    #(core_period * 0.3);
    core_reset_release();
    poll(REG_STATUS, 0, 32'h3, 100);

    run_script();

    // nothing more may leave
    wait_core_cycles(60);
    if (st_next != st_count) begin
      fail($sformatf("%0d of %0d store beats seen", st_next, st_count));
    end
    if (ld_queue.size() != 0) begin
      fail($sformatf("%0d load beats never taken", ld_queue.size()));
    end
    if (ld_next != ld_count) begin
      fail($sformatf("script used %0d of %0d load beats", ld_next, ld_count));
    end
    finish_bench();
  endtask

  initial run_case();

  // watchdog
  initial begin
    #1;
    while (watchdog_ns == 0) begin
      #10;
    end
    #(real'(watchdog_ns));
    fail("watchdog: the case did not finish");
    finish_bench();
  end

endmodule
