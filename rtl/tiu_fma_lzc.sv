// Leading- or trailing-zero counter built as a binary tree.
module tiu_fma_lzc #(
  parameter int WIDTH = 76,
  parameter int COUNT_W = $clog2(WIDTH),
  parameter bit FROM_LSB = 1'b0          // count trailing zeros instead
) (
  input  logic [WIDTH-1:0]   value,
  output logic [COUNT_W-1:0] count      // not meaningful for a zero value
);

  localparam int LEVELS = COUNT_W;
  localparam int PADDED = 1 << LEVELS;

  // Node j of level l covers bits [PADDED-1-j*2^l -: 2^l] of the padded value.
  logic [PADDED-1:0]  padded;
  logic [PADDED-1:0]  found [LEVELS+1];
  logic [COUNT_W-1:0] zeros [LEVELS+1][PADDED];

  assign padded = FROM_LSB ? PADDED'(value) : PADDED'(value) << (PADDED - WIDTH);

  // Trailing zeros index the leaves from the low end, so no operand is reversed
  always_comb begin
    for (int j = 0; j < PADDED; j++) begin
      found[0][j] = FROM_LSB ? padded[j] : padded[PADDED-1-j];
      zeros[0][j] = '0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int j = 0; j < PADDED; j++) begin
        found[l+1][j] = 1'b0;
        zeros[l+1][j] = '0;
      end
      for (int j = 0; j < (PADDED >> (l + 1)); j++) begin
        found[l+1][j] = found[l][2*j] | found[l][2*j+1];
        zeros[l+1][j] = found[l][2*j] ? zeros[l][2*j] : (zeros[l][2*j+1] | COUNT_W'(1 << l));
      end
    end
  end

  assign count = zeros[LEVELS][0];

endmodule
