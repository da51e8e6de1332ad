module tiu_lane_pair (a, y);
  input a;
  output y;
  assign y = a;
endmodule
