library (block_TT) {
  time_unit : "1ps";
  cell (block) {
    pin (clk) {
      direction : input;
    }
    pin (in_d) {
      direction : input;
    }
    pin (out_q) {
      direction : output;
    }
  }
}
