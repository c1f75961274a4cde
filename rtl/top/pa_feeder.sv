// ============================================================================
// pa_feeder.sv : buffer SRAM and its port multiplexer
// ============================================================================

module pa_feeder #(
  parameter logic [1:0] PAIR = 2'd0
) (
  input  logic            core_clk,

  // Row load, read at edge 2
  input  logic            load_en,
  input  logic [7:0]      load_row,

  // Row store, written at edge 5
  input  logic            store_en,
  input  logic [7:0]      store_row,
  input  logic [63:0]     store_data,

  // Stream write buffer
  input  logic [1:0]      stream_write,
  input  logic [1:0][1:0] stream_pair,
  input  logic [1:0][7:0] stream_row,
  input  logic [1:0][63:0] stream_data,

  // Port W data of the tile
  output logic [63:0]     read_data
);

  logic [1:0]  stream_hit;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  // ==========================================================================
  // Port multiplexer
  // ==========================================================================

  // The two buffer entries that write in one cycle always target different
  // SRAM pairs, so at most one of them hits here.
  assign stream_hit[0] = stream_write[0] & (stream_pair[0] == PAIR);
  assign stream_hit[1] = stream_write[1] & (stream_pair[1] == PAIR);

  assign sram_ce = load_en | store_en | (|stream_hit);
  assign sram_we = ~load_en & (store_en | (|stream_hit));

  assign sram_addr = load_en       ? load_row
                   : store_en      ? store_row
                   : stream_hit[0] ? stream_row[0]
                   :                 stream_row[1];

  assign sram_wdata = store_en      ? store_data
                    : stream_hit[0] ? stream_data[0]
                    :                 stream_data[1];

  // ==========================================================================
  // Buffer SRAM
  // ==========================================================================

  // rd_out drives the tile's fd_wdata register directly.
  sram_256x64 u_sram (
    .rd_out  (read_data),
    .addr_in (sram_addr),
    .we_in   (sram_we),
    .wd_in   (sram_wdata),
    .clk     (core_clk),
    .ce_in   (sram_ce)
  );

endmodule
