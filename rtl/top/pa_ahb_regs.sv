// ============================================================================
// pa_ahb_regs.sv : AHB-Lite slave and fabric registers
// ============================================================================

module pa_ahb_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        cmd_send,
  output logic [2:0]  cmd_index,
  output logic [31:0] cmd_data,
  input  logic        cmd_ack,
  input  logic        core_reset_seen,
  input  logic        core_busy_seen,
  input  logic        done_seen,
  input  logic        err_collide_seen,
  input  logic        err_prog_drop_seen,
  input  logic [15:0] sums_seen
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CTRL       = 10'h001;
  localparam logic [9:0]  WORD_STATUS     = 10'h002;
  localparam logic [9:0]  WORD_START_PC   = 10'h003;
  localparam logic [9:0]  WORD_LD_DEST    = 10'h004;
  localparam logic [9:0]  WORD_PROG_ADDR  = 10'h005;
  localparam logic [9:0]  WORD_RING       = 10'h006;
  localparam logic [9:0]  WORD_SUMS       = 10'h007;
  localparam logic [9:0]  WORD_IRQ_EN     = 10'h008;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h009;

  localparam logic [31:0] ID_VALUE        = 32'h4D50_4131;

  localparam logic [2:0]  INDEX_CTRL      = 3'd0;
  localparam logic [2:0]  INDEX_START_PC  = 3'd1;
  localparam logic [2:0]  INDEX_LD_DEST   = 3'd2;
  localparam logic [2:0]  INDEX_PROG_ADDR = 3'd3;
  localparam logic [2:0]  INDEX_RING      = 3'd4;

  localparam logic [2:0]  SIZE_WORD       = 3'd2;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'd2;
  localparam logic [1:0]  TRANS_SEQ       = 2'd3;

  // ---------------------------------------------------------------------------
  // Data phase states
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_WRITE,
    PHASE_COMMAND,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR,
    PHASE_ERROR_LAST
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [9:0] address;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       malformed;
  logic       core_bound;
  logic       completing;
  logic [9:0] request_word;

  assign request_word = ahb_haddr[11:2];
  assign accept       = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign malformed    = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'd0);

  always_comb begin
    case (request_word)
      WORD_CTRL,
      WORD_START_PC,
      WORD_LD_DEST,
      WORD_PROG_ADDR,
      WORD_RING: core_bound = 1'b1;
      default:   core_bound = 1'b0;
    endcase
  end

  assign completing = ahb_hreadyout;

  // ---------------------------------------------------------------------------
  // Command to the core
  // ---------------------------------------------------------------------------

  logic       pending;
  logic       busy;
  logic       start_write;
  logic       start_refused;
  logic [1:0] link_settle;
  logic       link_ready;

  // The core ignores request edges for three of its cycles after it sees the
  // fabric reset end. Sends wait three fabric cycles after a reset so that
  // the first command is never lost.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      link_settle <= 2'd3;
    end else if (link_settle != 2'd0) begin
      link_settle <= link_settle - 2'd1;
    end
  end

  assign link_ready    = link_settle == 2'd0;
  assign busy          = (pending | core_busy_seen) & ~core_reset_seen;
  assign start_write   = (address == WORD_CTRL) & ahb_hwdata[0];
  assign start_refused = start_write & busy;
  assign cmd_send      = (phase == PHASE_COMMAND) & link_ready & ~core_reset_seen & ~start_refused;
  assign cmd_data      = ahb_hwdata;

  always_comb begin
    case (address)
      WORD_START_PC:  cmd_index = INDEX_START_PC;
      WORD_LD_DEST:   cmd_index = INDEX_LD_DEST;
      WORD_PROG_ADDR: cmd_index = INDEX_PROG_ADDR;
      WORD_RING:      cmd_index = INDEX_RING;
      default:        cmd_index = INDEX_CTRL;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_COMMAND: begin
        if (core_reset_seen || start_refused) begin
          phase_next = PHASE_ERROR;
        end else if (link_ready) begin
          phase_next = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (core_reset_seen) begin
          phase_next = PHASE_ERROR;
        end else if (cmd_ack) begin
          phase_next = PHASE_DONE;
        end
      end
      PHASE_ERROR: begin
        phase_next = PHASE_ERROR_LAST;
      end
      default: begin
        if (!accept) begin
          phase_next = PHASE_IDLE;
        end else if (malformed) begin
          phase_next = PHASE_ERROR;
        end else if (!ahb_hwrite) begin
          phase_next = PHASE_READ;
        end else if (core_bound) begin
          phase_next = PHASE_COMMAND;
        end else begin
          phase_next = PHASE_WRITE;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      address <= 10'd0;
    end else if (completing && accept) begin
      address <= request_word;
    end
  end

  always_comb begin
    case (phase)
      PHASE_COMMAND,
      PHASE_WAIT,
      PHASE_ERROR: ahb_hreadyout = 1'b0;
      default:     ahb_hreadyout = 1'b1;
    endcase
  end

  assign ahb_hresp = (phase == PHASE_ERROR) | (phase == PHASE_ERROR_LAST);

  // ---------------------------------------------------------------------------
  // Busy pending
  // ---------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      pending <= 1'b0;
    end else if (cmd_send && start_write) begin
      pending <= 1'b1;
    end else if (done_seen || core_reset_seen) begin
      pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-back copies
  // ---------------------------------------------------------------------------

  logic [7:0] start_pc;
  logic       ld_dest;
  logic [7:0] prog_addr;
  logic [8:0] ring;

  // updated only when the core has acknowledged the write
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      start_pc  <= 8'd0;
      ld_dest   <= 1'b0;
      prog_addr <= 8'd0;
      ring      <= 9'd0;
    end else if (phase == PHASE_DONE) begin
      case (address)
        WORD_START_PC:  start_pc  <= ahb_hwdata[7:0];
        WORD_LD_DEST:   ld_dest   <= ahb_hwdata[0];
        WORD_PROG_ADDR: prog_addr <= ahb_hwdata[7:0];
        WORD_RING:      ring      <= ahb_hwdata[8:0];
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  logic irq_enable;
  logic irq_done;
  logic fabric_write;

  assign fabric_write = phase == PHASE_WRITE;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_enable <= 1'b0;
    end else if (fabric_write && address == WORD_IRQ_EN) begin
      irq_enable <= ahb_hwdata[0];
    end
  end

  // a done edge in the cycle of a clear wins, so no run end is lost
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_done <= 1'b0;
    end else if (done_seen) begin
      irq_done <= 1'b1;
    end else if (fabric_write && address == WORD_IRQ_STATUS && ahb_hwdata[0]) begin
      irq_done <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_done & irq_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_STATUS: begin
        read_value[0] = busy;
        read_value[1] = core_reset_seen;
        read_value[4] = err_collide_seen;
        read_value[5] = err_prog_drop_seen;
      end
      WORD_START_PC:   read_value[7:0]  = start_pc;
      WORD_LD_DEST:    read_value[0]    = ld_dest;
      WORD_PROG_ADDR:  read_value[7:0]  = prog_addr;
      WORD_RING:       read_value[8:0]  = ring;
      WORD_SUMS:       read_value[15:0] = sums_seen;
      WORD_IRQ_EN:     read_value[0]    = irq_enable;
      WORD_IRQ_STATUS: read_value[0]    = irq_done;
      default: begin
      end
    endcase
  end

  assign ahb_hrdata = (phase == PHASE_READ) ? read_value : 32'd0;

endmodule
