// ============================================================================
// pa_accumulator.sv : 24-bit shift-and-add accumulator with snapshot
// ============================================================================

module pa_accumulator (
  input  logic        core_clk,
  input  logic        rst,
  input  logic [6:0]  count,
  input  logic        add,
  input  logic        shift,
  input  logic        subtract,
  input  logic        sum_end,
  output logic [23:0] acc_sum,
  output logic        acc_valid
);

  logic [23:0] total;
  logic [23:0] base;
  logic [23:0] next_total;

  assign base = shift ? {total[22:0], 1'b0} : total;

  // ---------------------------------------------------------------------------
  // Low byte
  // ---------------------------------------------------------------------------

  // The addend is at most 64 in magnitude, so only the low byte needs a full
  // adder chain. A subtraction adds the inverted count with a carry in.
  logic       negative;
  logic [7:0] operand;
  logic [8:0] low;

  assign negative = add && subtract;
  assign operand  = add ? ({1'b0, count} ^ {8{negative}}) : 8'd0;
  assign low      = {1'b0, base[7:0]} + {1'b0, operand} + {8'd0, negative};

  // ---------------------------------------------------------------------------
  // High bits
  // ---------------------------------------------------------------------------

  // The high part moves by the low carry minus the sign of the addend, so
  // it is base + 1, base - 1 or base. Both neighbours are formed with
  // prefix terms in parallel with the low byte.
  logic [15:0] high;
  logic [15:0] all_ones;
  logic [15:0] all_zeros;
  logic [15:0] up;
  logic [15:0] down;

  assign high         = base[23:8];
  assign all_ones[0]  = 1'b1;
  assign all_zeros[0] = 1'b1;

  for (genvar index = 1; index < 16; index++) begin : prefixes
    assign all_ones[index]  = &high[index-1:0];
    assign all_zeros[index] = ~|high[index-1:0];
  end

  assign up   = high ^ all_ones;
  assign down = high ^ all_zeros;

  always_comb begin
    if (low[8] && !negative)
      next_total = {up, low[7:0]};
    else if (!low[8] && negative)
      next_total = {down, low[7:0]};
    else
      next_total = {high, low[7:0]};
  end

  // ---------------------------------------------------------------------------
  // Accumulator and snapshot
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst) begin
      total     <= '0;
      acc_sum   <= '0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= sum_end;
      if (sum_end) begin
        total   <= '0;
        acc_sum <= next_total;
      end else begin
        total <= next_total;
      end
    end
  end

endmodule
