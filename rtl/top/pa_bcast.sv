// ============================================================================
// pa_bcast.sv : broadcast registers of one column zone
// ============================================================================

module pa_bcast (
  input  logic       core_clk,
  input  logic       core_rst,

  // Issue register
  input  logic [5:0] ir_row_a,
  input  logic [5:0] ir_row_b,
  input  logic [5:0] ir_row_d,
  input  logic       ir_d_en,
  input  logic [1:0] ir_d_sel,
  input  logic       ir_mask_use,
  input  logic [2:0] ir_alu,
  input  logic [1:0] ir_cin,
  input  logic [1:0] ir_state,
  input  logic [5:0] ir_row_w,
  input  logic       ir_w_en,
  input  logic [5:0] ir_row_r,
  input  logic       ir_r_en,
  input  logic       ir_red_en,
  input  logic       ir_red_shift,
  input  logic       ir_red_sub,
  input  logic       ir_red_end,
  input  logic [7:0] ir_load_row,
  input  logic [7:0] ir_store_row,
  input  logic       ir_store_sram,

  // Tiles of the zone
  output logic [5:0] ins_row_a,
  output logic [5:0] ins_row_b,
  output logic [5:0] ins_row_d,
  output logic       ins_d_en,
  output logic [1:0] ins_d_sel,
  output logic       ins_mask_use,
  output logic [2:0] ins_alu,
  output logic [1:0] ins_cin,
  output logic [1:0] ins_state,
  output logic [5:0] ins_row_w,
  output logic       ins_w_en,
  output logic [5:0] ins_row_r,
  output logic       ins_r_en,
  output logic       ins_red_en,
  output logic       ins_red_shift,
  output logic       ins_red_sub,
  output logic       ins_red_end,

  // Feeders of the zone
  output logic       load_en,
  output logic [7:0] load_row,
  output logic       store_en,
  output logic [7:0] store_row
);

  logic       store_sram;
  logic [7:0] store_address;
  logic [2:0] store_pipe;
  logic [7:0] store_row_2;
  logic [7:0] store_row_3;
  logic [7:0] store_row_4;

  // ==========================================================================
  // Edge 1
  // ==========================================================================

  // No reset and no enable, so the long wire from the issue register meets
  // only this flop. The issue register is reset and copied every cycle, so
  // the enables here clear one edge after it.
  always_ff @(posedge core_clk) begin
    ins_row_a     <= ir_row_a;
    ins_row_b     <= ir_row_b;
    ins_row_d     <= ir_row_d;
    ins_d_en      <= ir_d_en;
    ins_d_sel     <= ir_d_sel;
    ins_mask_use  <= ir_mask_use;
    ins_alu       <= ir_alu;
    ins_cin       <= ir_cin;
    ins_state     <= ir_state;
    ins_row_w     <= ir_row_w;
    ins_w_en      <= ir_w_en;
    ins_row_r     <= ir_row_r;
    ins_r_en      <= ir_r_en;
    ins_red_en    <= ir_red_en;
    ins_red_shift <= ir_red_shift;
    ins_red_sub   <= ir_red_sub;
    ins_red_end   <= ir_red_end;
    load_row      <= ir_load_row;
    store_sram    <= ir_store_sram;
    store_address <= ir_store_row;
  end

  assign load_en = ins_w_en;

  // ==========================================================================
  // Row store delay to edge 4
  // ==========================================================================

  // Reset cancels a store in flight, so the SRAM keeps its rows in reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_pipe <= 3'd0;
    end else begin
      store_pipe <= {store_pipe[1:0], store_sram};
    end
  end

  always_ff @(posedge core_clk) begin
    store_row_2 <= store_address;
    store_row_3 <= store_row_2;
    store_row_4 <= store_row_3;
  end

  assign store_en  = store_pipe[2];
  assign store_row = store_row_4;

endmodule
