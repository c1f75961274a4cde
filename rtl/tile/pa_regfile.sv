// ============================================================================
// pa_regfile.sv : register file with ports A, B, R, D and W
// ============================================================================

module pa_regfile #(
  parameter int RF_ROWS = 32
) (
  input  logic                    core_clk,
  input  logic                    scan_en,
  input  logic [3:0][RF_ROWS-1:0] select_a,
  input  logic [3:0][RF_ROWS-1:0] select_b,
  input  logic [3:0][RF_ROWS-1:0] select_d,
  input  logic [3:0][RF_ROWS-1:0] select_w,
  input  logic [3:0][RF_ROWS-1:0] select_r,
  input  logic [RF_ROWS-1:0]      row_write,
  input  logic [63:0]             pe_enable,
  input  logic [63:0]             write_value,
  input  logic [63:0]             write_data,
  output logic [63:0]             read_a,
  output logic [63:0]             read_b,
  output logic [63:0]             read_r
);

  localparam int PES        = 64;
  localparam int GROUPS     = 4;
  localparam int GROUP_SIZE = 16;

  logic [63:0] row_bits [RF_ROWS];

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < RF_ROWS; row++) begin : rows
    logic [GROUPS-1:0] row_select_d;
    logic [GROUPS-1:0] row_select_w;

    for (genvar group = 0; group < GROUPS; group++) begin : groups
      assign row_select_d[group] = select_d[group][row];
      assign row_select_w[group] = select_w[group][row];
    end

    pa_rf_row storage (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .write       (row_write[row]),
      .select_d    (row_select_d),
      .select_w    (row_select_w),
      .pe_enable   (pe_enable),
      .write_value (write_value),
      .write_data  (write_data),
      .bits        (row_bits[row])
    );
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // AND-OR through the one-hot selects of each group
  for (genvar pe = 0; pe < PES; pe++) begin : columns
    logic [RF_ROWS-1:0] column;

    for (genvar row = 0; row < RF_ROWS; row++) begin : taps
      assign column[row] = row_bits[row][pe];
    end

    assign read_a[pe] = |(select_a[pe / GROUP_SIZE] & column);
    assign read_b[pe] = |(select_b[pe / GROUP_SIZE] & column);
    assign read_r[pe] = |(select_r[pe / GROUP_SIZE] & column);
  end

endmodule
