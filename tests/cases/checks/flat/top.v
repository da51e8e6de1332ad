module atacamite_tiu (clk, in_d, spare, out_q);
  input clk;
  input in_d;
  input spare;
  output out_q;
  wire launch_q;
  wire spine;
  wire hop;
  wire last;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(in_d), .QN(launch_q));
  BUFx2_ASAP7_75t_L u_spine (.A(launch_q), .Y(spine));
  tiu_lane_pair u_pair0 (.clk(clk), .d(spine), .q(hop));
  tiu_lane_pair u_pair1 (.clk(clk), .d(hop), .q(last));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(last), .QN(out_q));
endmodule
