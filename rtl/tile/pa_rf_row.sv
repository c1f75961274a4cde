// ============================================================================
// pa_rf_row.sv : one register-file row behind its clock gate
// ============================================================================

module pa_rf_row (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [3:0]  select_d,
  input  logic [3:0]  select_w,
  input  logic [63:0] pe_enable,
  input  logic [63:0] write_value,
  input  logic [63:0] write_data,
  output logic [63:0] bits
);

  localparam int PES        = 64;
  localparam int GROUP_SIZE = 16;

  logic        row_clock;
  logic [63:0] next_bits;

  cell_clock_gate row_gate (
    .clock       (core_clk),
    .enable      (write),
    .scan_en     (scan_en),
    .gated_clock (row_clock)
  );

  // port W over port D over hold
  always_comb begin
    for (int pe = 0; pe < PES; pe++) begin
      if (select_w[pe / GROUP_SIZE])
        next_bits[pe] = write_data[pe];
      else if (select_d[pe / GROUP_SIZE] && pe_enable[pe])
        next_bits[pe] = write_value[pe];
      else
        next_bits[pe] = bits[pe];
    end
  end

  always_ff @(posedge row_clock) begin
    bits <= next_bits;
  end

endmodule
