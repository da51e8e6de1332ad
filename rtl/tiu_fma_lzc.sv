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
  localparam int HALF = PADDED / 2;

  // Every node sits at the lowest bit of its group, so a level takes a few
  // whole-vector operations, with the count held one vector per bit. Bits
  // between nodes are never read and synthesis drops them, which leaves the
  // same tree of OR gates and multiplexers. The two halves are counted in
  // separate vectors and joined at the top level.
  logic [HALF-1:0] found       [2];
  logic [HALF-1:0] upper_found [2];
  logic [HALF-1:0] zeros       [2][LEVELS-1];
  logic            near_found;   // in the half nearer the counted end

  always_comb begin
    // WIDTH always exceeds HALF, so the leading half lies wholly inside value
    if (FROM_LSB) begin
      found[0] = value[HALF-1:0];
      found[1] = HALF'(value[WIDTH-1:HALF]);
    end else begin
      found[1] = value[WIDTH-1 -: HALF];
      found[0] = HALF'(value[WIDTH-HALF-1:0]) << (PADDED - WIDTH);
    end

    // The upper child of a node lies one group span above it
    for (int h = 0; h < 2; h++) begin
      upper_found[h] = '0;
      for (int b = 0; b < LEVELS - 1; b++) begin
        zeros[h][b] = '0;
      end
      for (int l = 0; l < LEVELS - 1; l++) begin
        upper_found[h] = found[h] >> (1 << l);
        for (int b = 0; b < l; b++) begin
          if (FROM_LSB) begin
            zeros[h][b] = (found[h] & zeros[h][b]) | (~found[h] & (zeros[h][b] >> (1 << l)));
          end else begin
            zeros[h][b] = (upper_found[h] & (zeros[h][b] >> (1 << l))) | (~upper_found[h] & zeros[h][b]);
          end
        end
        zeros[h][l] = FROM_LSB ? ~found[h] : ~upper_found[h];
        found[h] = found[h] | upper_found[h];
      end
    end
  end

  // TOP LEVEL
  assign near_found = FROM_LSB ? found[0][0] : found[1][0];
  assign count[LEVELS-1] = !near_found;

  for (genvar b = 0; b < LEVELS - 1; b++) begin : g_count
    assign count[b] = (near_found ^ FROM_LSB) ? zeros[1][b][0] : zeros[0][b][0];
  end

endmodule
