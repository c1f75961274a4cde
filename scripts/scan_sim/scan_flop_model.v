// ============================================================================
// scan_flop_model.v : race-free model of the ASAP7 scan flop
// ============================================================================

// The kit's model is built from table primitives, which Verilator evaluates
// as soon as the clock net changes, so a flop deeper in the clock tree took
// its neighbour's new value. This one samples on the edge and updates after
// it. Copies for every drive strength and threshold are made at run time.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);

  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
