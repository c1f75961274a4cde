// ============================================================================
// icg_model.v : four-state model of ICGx1_ASAP7_75t_R
// ============================================================================

// The kit's own model takes its inputs through specify-block delays, which
// Icarus leaves undriven, so this one stands in for simulation only.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg latched;

  // latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
