// Test input of scripts/signoff_checks/scan_enable.py, written for it: as
// scan_enable_good.v, but the second flip-flop takes SE from scan_en
// through one inverter, and a third one from a data input.
module murrelet_pa (clk, scan_en, d, si, q);
  input clk;
  input scan_en;
  input d;
  input si;
  output q;
  wire se_a;
  wire se_b;
  wire q0;
  wire q1;
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_a));
  INVx1_ASAP7_75t_R se_invert_0 (.A(scan_en), .Y(se_b));
  SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(d), .SE(se_a), .SI(si), .QN(q0));
  SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(q0), .SE(se_b), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk), .D(q1), .SE(d), .SI(q1), .QN(q));
endmodule
