// ============================================================================
// lockup_latch_model.v : model of the ASAP7 negative-level latch
// ============================================================================

// Copies for every drive strength and threshold are made at run time.
module DLLx1_ASAP7_75t_R (Q, D, CLK);

  output reg Q;
  input      D;
  input      CLK;

  // open while the clock is low
  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
