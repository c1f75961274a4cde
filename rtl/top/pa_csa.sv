// ============================================================================
// pa_csa.sv : carry-save adder of three vectors
// ============================================================================

module pa_csa #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The carry out of the top bit is dropped, so the sum is modulo 2^WIDTH.
  assign sum   = in_a ^ in_b ^ in_c;
  assign carry = {(in_a[WIDTH-2:0] & in_b[WIDTH-2:0])
                | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0])
                | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]), 1'b0};

endmodule
