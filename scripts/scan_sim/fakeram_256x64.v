// ============================================================================
// fakeram_256x64.v : port-only SRAM stand-in for shift mode
// ============================================================================

// The SRAMs hold no scan flops, so only their ports are needed. The read
// data is held at zero to keep unknowns out of the functional logic.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  assign rd_out = 64'd0;

endmodule
