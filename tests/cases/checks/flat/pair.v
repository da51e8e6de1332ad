module tiu_lane_pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L in_q (.CLK(clk), .D(d), .QN(n1));
  INVx2_ASAP7_75t_L u_invert (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L out_q (.CLK(clk), .D(n2), .QN(q));
endmodule
