module block (clk, in_d, out_q);
  input clk;
  input in_d;
  output out_q;
  wire clk_leaf;
  wire first_q;
  wire second_d;
  wire second_q;
  wire third_q;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_leaf), .D(in_d), .QN(first_q));
  BUFx2_ASAP7_75t_L middle (.A(first_q), .Y(second_d));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_leaf), .D(second_d), .QN(second_q));
  DFFHQNx1_ASAP7_75t_L third (.CLK(clk_leaf), .D(second_q), .QN(third_q));
  BUFx2_ASAP7_75t_L output_buffer (.A(third_q), .Y(out_q));
endmodule
