// ============================================================================
// pa_pe.sv : one bit-serial processing element
// ============================================================================

module pa_pe (
  input  logic       core_clk,
  input  logic       rst,
  input  logic       a,
  input  logic       b,
  input  logic       west_a,
  input  logic       east_a,
  input  logic       logic_op,
  input  logic [3:0] logic_table,
  input  logic       invert_b,
  input  logic       use_multiplier,
  input  logic       carry_force,
  input  logic       carry_value,
  input  logic [1:0] state,
  input  logic       mask_use,
  input  logic [1:0] d_sel,
  output logic       result,
  output logic       write_value,
  output logic       enable
);

  localparam logic [1:0] STATE_MASK_RESULT = 2'd1;
  localparam logic [1:0] STATE_MULTIPLIER  = 2'd2;
  localparam logic [1:0] STATE_MASK_SET    = 2'd3;

  localparam logic [1:0] D_SEL_WEST = 2'd1;
  localparam logic [1:0] D_SEL_EAST = 2'd2;

  logic       carry;
  logic       mask;
  logic       multiplier;
  logic       carry_in;
  logic [1:0] operand;
  logic [3:0] sum_table;
  logic [3:0] carry_table;
  logic [3:0] result_table;
  logic       carry_out;

  // ---------------------------------------------------------------------------
  // Truth tables
  // ---------------------------------------------------------------------------

  // The operands arrive late from the read multiplexers, so every result is
  // first tabulated over the four values of {a, b} from registered state,
  // and a and b only select an entry.
  assign carry_in   = carry_force ? carry_value : carry;
  assign operand[0] = invert_b;
  assign operand[1] = use_multiplier ? multiplier : !invert_b;

  for (genvar pair = 0; pair < 4; pair++) begin : entries
    localparam logic X = 1'(pair / 2);
    localparam int   Y = pair % 2;

    pa_full_adder adder (
      .a         (X),
      .b         (operand[Y]),
      .carry_in  (carry_in),
      .sum       (sum_table[pair]),
      .carry_out (carry_table[pair])
    );
  end

  // Select with conditionals rather than an index, so that a result that does
  // not depend on an unknown operand stays known in four-state simulation
  // (PASS with an unwritten row B).
  function automatic logic entry(logic [3:0] table_bits, logic x, logic y);
    return x ? (y ? table_bits[3] : table_bits[2]) : (y ? table_bits[1] : table_bits[0]);
  endfunction

  assign result_table = logic_op ? logic_table : sum_table;
  assign result       = entry(result_table, a, b);
  assign carry_out    = entry(carry_table, a, b);

  // ---------------------------------------------------------------------------
  // Port D data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (d_sel)
      D_SEL_WEST: write_value = west_a;
      D_SEL_EAST: write_value = east_a;
      default:    write_value = result;
    endcase
  end

  assign enable = !mask_use || mask;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (rst)
      carry <= 1'b0;
    else if (enable && !logic_op)
      carry <= carry_out;
  end

  // mask and multiplier bit load in every PE, enabled or not
  always_ff @(posedge core_clk) begin
    if (rst)
      mask <= 1'b1;
    else if (state == STATE_MASK_RESULT)
      mask <= result;
    else if (state == STATE_MASK_SET)
      mask <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      multiplier <= 1'b0;
    else if (state == STATE_MULTIPLIER)
      multiplier <= a;
  end

endmodule
