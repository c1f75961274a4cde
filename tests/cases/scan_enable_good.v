// Test input of scripts/signoff_checks/scan_enable.py, written for it: two
// scan flip-flops whose SE comes from scan_en, one through a buffer and
// one through two inverters.
module murrelet_pa (clk, scan_en, d, si, q);
  input clk;
  input scan_en;
  input d;
  input si;
  output q;
  wire se_a;
  wire se_b;
  wire se_c;
  wire q0;
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_a));
  INVx1_ASAP7_75t_R se_invert_0 (.A(scan_en), .Y(se_b));
  INVx1_ASAP7_75t_R se_invert_1 (.A(se_b), .Y(se_c));
  SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(d), .SE(se_a), .SI(si), .QN(q0));
  SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(q0), .SE(se_c), .SI(q0), .QN(q));
endmodule
