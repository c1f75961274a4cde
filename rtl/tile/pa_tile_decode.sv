// ============================================================================
// pa_tile_decode.sv : decode register for one group of PEs
// ============================================================================

module pa_tile_decode #(
  parameter int RF_ROWS = 32
) (
  input  logic               core_clk,
  input  logic               rst,
  input  logic [5:0]         row_a,
  input  logic [5:0]         row_b,
  input  logic [5:0]         row_d,
  input  logic               d_en,
  input  logic [5:0]         row_w,
  input  logic               w_en,
  input  logic [5:0]         row_r,
  input  logic [1:0]         d_sel,
  input  logic               mask_use,
  input  logic [2:0]         alu,
  input  logic [1:0]         cin,
  input  logic [1:0]         state,
  output logic [RF_ROWS-1:0] select_a,
  output logic [RF_ROWS-1:0] select_b,
  output logic [RF_ROWS-1:0] select_d,
  output logic [RF_ROWS-1:0] select_w,
  output logic [RF_ROWS-1:0] select_r,
  output logic [1:0]         pe_d_sel,
  output logic               pe_mask_use,
  output logic               pe_logic_op,
  output logic [3:0]         pe_logic_table,
  output logic               pe_invert_b,
  output logic               pe_use_multiplier,
  output logic               pe_carry_force,
  output logic               pe_carry_value,
  output logic [1:0]         pe_state
);

  // ---------------------------------------------------------------------------
  // One-hot row selects
  // ---------------------------------------------------------------------------

  // A row at or above RF_ROWS decodes to no select, so it reads 0 and a
  // write to it is dropped.
  logic [RF_ROWS-1:0] decoded_a;
  logic [RF_ROWS-1:0] decoded_b;
  logic [RF_ROWS-1:0] decoded_d;
  logic [RF_ROWS-1:0] decoded_w;
  logic [RF_ROWS-1:0] decoded_r;

  always_comb begin
    for (int row = 0; row < RF_ROWS; row++) begin
      decoded_a[row] = int'(row_a) == row;
      decoded_b[row] = int'(row_b) == row;
      decoded_d[row] = d_en && int'(row_d) == row;
      decoded_w[row] = w_en && int'(row_w) == row;
      decoded_r[row] = int'(row_r) == row;
    end
  end

  // ---------------------------------------------------------------------------
  // PE controls
  // ---------------------------------------------------------------------------

  localparam logic [2:0] ALU_SUB  = 3'd1;
  localparam logic [2:0] ALU_AND  = 3'd2;
  localparam logic [2:0] ALU_OR   = 3'd3;
  localparam logic [2:0] ALU_XOR  = 3'd4;
  localparam logic [2:0] ALU_PASS = 3'd5;
  localparam logic [2:0] ALU_ADDQ = 3'd6;
  localparam logic [2:0] ALU_NOT  = 3'd7;

  localparam logic [1:0] CIN_ZERO = 2'd1;
  localparam logic [1:0] CIN_ONE  = 2'd2;

  // The logic operations go to the PEs as a truth table indexed by {a, b},
  // and the adder operations as the operand b inversion and the multiplier
  // bit gate, so no PE decodes the operation code itself.
  logic       decoded_logic_op;
  logic [3:0] decoded_logic_table;
  logic       decoded_invert_b;
  logic       decoded_use_multiplier;
  logic       decoded_carry_force;
  logic       decoded_carry_value;

  always_comb begin
    decoded_logic_op    = 1'b1;
    decoded_logic_table = 4'b0000;
    case (alu)
      ALU_AND:  decoded_logic_table = 4'b1000;
      ALU_OR:   decoded_logic_table = 4'b1110;
      ALU_XOR:  decoded_logic_table = 4'b0110;
      ALU_PASS: decoded_logic_table = 4'b1100;
      ALU_NOT:  decoded_logic_table = 4'b0011;
      default:  decoded_logic_op    = 1'b0;
    endcase
  end

  assign decoded_invert_b       = alu == ALU_SUB;
  assign decoded_use_multiplier = alu == ALU_ADDQ;
  assign decoded_carry_force    = cin == CIN_ZERO || cin == CIN_ONE;
  assign decoded_carry_value    = cin == CIN_ONE;

  // ---------------------------------------------------------------------------
  // Decode register
  // ---------------------------------------------------------------------------

  // Keep every copy of this register through synthesis, because each one
  // drives only its own group of 16 PE columns.
  (* keep *)
  always_ff @(posedge core_clk) begin
    select_a <= decoded_a;
    select_b <= decoded_b;
    select_r <= decoded_r;
  end

  // Reset decodes to the idle word (AND).
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (rst) begin
      select_d          <= '0;
      select_w          <= '0;
      pe_d_sel          <= '0;
      pe_mask_use       <= 1'b0;
      pe_logic_op       <= 1'b1;
      pe_logic_table    <= 4'b1000;
      pe_invert_b       <= 1'b0;
      pe_use_multiplier <= 1'b0;
      pe_carry_force    <= 1'b0;
      pe_carry_value    <= 1'b0;
      pe_state          <= '0;
    end else begin
      select_d          <= decoded_d;
      select_w          <= decoded_w;
      pe_d_sel          <= d_sel;
      pe_mask_use       <= mask_use;
      pe_logic_op       <= decoded_logic_op;
      pe_logic_table    <= decoded_logic_table;
      pe_invert_b       <= decoded_invert_b;
      pe_use_multiplier <= decoded_use_multiplier;
      pe_carry_force    <= decoded_carry_force;
      pe_carry_value    <= decoded_carry_value;
      pe_state          <= state;
    end
  end

endmodule
