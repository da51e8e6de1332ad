module stage (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_second (.A(n1), .Y(y));
endmodule

module tiu_lane_pair (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  stage u_stage0 (.a(a), .y(n1));
  stage u_stage1 (.a(n1), .y(n2));
  DFFHQNx1_ASAP7_75t_R \u_out_q[0]  (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  FILLER_ASAP7_75t_R fill0 ();
  fakeram_256x64 u_bank (.clk(clk));
endmodule
