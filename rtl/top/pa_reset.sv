// ============================================================================
// pa_reset.sv : core reset synchronizer and register tree
// ============================================================================

module pa_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       core_rst,
  output logic [7:0] tile_rst
);

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------

  logic released;

  cell_sync #(
    .STAGES (2)
  ) reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (released)
  );

  // ---------------------------------------------------------------------------
  // Register tree
  // ---------------------------------------------------------------------------

  // The copies carry the same value on purpose, one for each zone and tile.
  // keep stops synthesis from merging them back into one flip-flop.
  logic root_reset;
  logic top_stage;
  logic core_reset;

  (* keep *)
  always_ff @(posedge core_clk) begin
    root_reset <= ~released;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    top_stage <= root_reset;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset <= top_stage;
  end

  assign core_rst = core_reset;

  // zone p serves bottom tile p and top tile 7 - p
  for (genvar zone = 0; zone < 4; zone++) begin : zone_tree
    logic zone_stage;
    logic bottom_tile_reset;
    logic top_tile_reset;

    (* keep *)
    always_ff @(posedge core_clk) begin
      zone_stage <= root_reset;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      bottom_tile_reset <= zone_stage;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      top_tile_reset <= zone_stage;
    end

    assign tile_rst[zone]     = bottom_tile_reset;
    assign tile_rst[7 - zone] = top_tile_reset;
  end

endmodule
