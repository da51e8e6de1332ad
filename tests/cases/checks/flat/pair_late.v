module tiu_lane_pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1;
  wire c2;
  wire gclk;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_L u_late0 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L u_late1 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L u_late2 (.A(c2), .Y(gclk));
  DFFHQNx1_ASAP7_75t_L in_q (.CLK(gclk), .D(d), .QN(n1));
  INVx2_ASAP7_75t_L u_invert (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L out_q (.CLK(gclk), .D(n2), .QN(q));
endmodule
