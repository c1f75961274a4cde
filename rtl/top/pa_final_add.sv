// ============================================================================
// pa_final_add.sv : pipelined exact sum of the tile sums
// ============================================================================

module pa_final_add (
  input  logic            core_clk,
  input  logic            scan_en,
  input  logic            capture,
  input  logic [7:0][23:0] tile_sum,
  output logic [26:0]     final_sum
);

  logic             capture_clock;
  logic [7:0][23:0] held;
  logic [7:0][26:0] term;
  logic [26:0]      level1_sum_a;
  logic [26:0]      level1_carry_a;
  logic [26:0]      level1_sum_b;
  logic [26:0]      level1_carry_b;
  logic [26:0]      level2_sum_a;
  logic [26:0]      level2_carry_a;
  logic [26:0]      level2_sum_b;
  logic [26:0]      level2_carry_b;
  logic [26:0]      level3_sum;
  logic [26:0]      level3_carry;
  logic [26:0]      level4_sum;
  logic [26:0]      level4_carry;
  logic [26:0]      partial_sum;
  logic [26:0]      partial_carry;

  // ==========================================================================
  // Edge 8: capture
  // ==========================================================================

  cell_clock_gate u_capture_gate (
    .clock       (core_clk),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    held <= tile_sum;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : terms
    assign term[tile] = {{3{held[tile][23]}}, held[tile]};
  end

  // ==========================================================================
  // Edge 9: eight terms to two
  // ==========================================================================

  pa_csa #(.WIDTH(27)) u_level1_a (
    .in_a  (term[0]),
    .in_b  (term[1]),
    .in_c  (term[2]),
    .sum   (level1_sum_a),
    .carry (level1_carry_a)
  );

  pa_csa #(.WIDTH(27)) u_level1_b (
    .in_a  (term[3]),
    .in_b  (term[4]),
    .in_c  (term[5]),
    .sum   (level1_sum_b),
    .carry (level1_carry_b)
  );

  pa_csa #(.WIDTH(27)) u_level2_a (
    .in_a  (level1_sum_a),
    .in_b  (level1_carry_a),
    .in_c  (level1_sum_b),
    .sum   (level2_sum_a),
    .carry (level2_carry_a)
  );

  pa_csa #(.WIDTH(27)) u_level2_b (
    .in_a  (level1_carry_b),
    .in_b  (term[6]),
    .in_c  (term[7]),
    .sum   (level2_sum_b),
    .carry (level2_carry_b)
  );

  pa_csa #(.WIDTH(27)) u_level3 (
    .in_a  (level2_sum_a),
    .in_b  (level2_carry_a),
    .in_c  (level2_sum_b),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  pa_csa #(.WIDTH(27)) u_level4 (
    .in_a  (level3_sum),
    .in_b  (level3_carry),
    .in_c  (level2_carry_b),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  always_ff @(posedge core_clk) begin
    partial_sum   <= level4_sum;
    partial_carry <= level4_carry;
  end

  // ==========================================================================
  // Edge 10: carry-propagate add
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    final_sum <= partial_sum + partial_carry;
  end

endmodule
