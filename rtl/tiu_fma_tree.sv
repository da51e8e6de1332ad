// Carry-save multiplier array that also sums one addend row.
module tiu_fma_tree (
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  input  logic [47:0] addend,
  output logic [48:0] sum,
  output logic [48:0] carry
);

  // Every row is non-negative, so when the exact total fits in 49 bits (the
  // FP32 case) no carry is lost at the top column. Integer results use only
  // the low 32 bits.
  localparam int W = 49;

  logic [W-1:0] level0 [32];
  logic [W-1:0] level1 [22];
  logic [W-1:0] level2 [15];
  logic [W-1:0] level3 [10];
  logic [W-1:0] level4 [8];
  logic [W-1:0] level5 [6];
  logic [W-1:0] level6 [4];
  logic [W-1:0] level7 [3];

  // PARTIAL PRODUCTS
  // Only the bits that an integer product (columns below 32) or an FP32
  // product (both operands below 2^24) can use are built.
  function automatic logic [31:0] used_bits(input int row);
    return (row < 24) ? (32'hFFFF_FFFF >> row) | 32'h00FF_FFFF : 32'hFFFF_FFFF >> row;
  endfunction

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      level0[i] = (W'(multiplicand & used_bits(i)) & {W{multiplier[i]}}) << i;
    end
  end

  // 32 TO 22 ROWS
  always_comb begin
    for (int g = 0; g < 10; g++) begin
      level1[2*g]   = level0[3*g] ^ level0[3*g+1] ^ level0[3*g+2];
      level1[2*g+1] = ((level0[3*g] & level0[3*g+1]) | (level0[3*g] & level0[3*g+2])
                       | (level0[3*g+1] & level0[3*g+2])) << 1;
    end
    level1[20] = level0[30];
    level1[21] = level0[31];
  end

  // 22 TO 15 ROWS
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                       | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    level2[14] = level1[21];
  end

  // 15 TO 10 ROWS
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level3[2*g]   = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2])
                       | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
  end

  // 10 TO 7 ROWS, PLUS THE ADDEND
  // The addend comes late from the alignment shifter. It joins here and is
  // first compressed two levels further on, which adds no level to the array.
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level4[2*g]   = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
      level4[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2])
                       | (level3[3*g+1] & level3[3*g+2])) << 1;
    end
    level4[6] = level3[9];
    level4[7] = W'(addend);
  end

  // 8 TO 6 ROWS
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level5[2*g]   = level4[3*g] ^ level4[3*g+1] ^ level4[3*g+2];
      level5[2*g+1] = ((level4[3*g] & level4[3*g+1]) | (level4[3*g] & level4[3*g+2])
                       | (level4[3*g+1] & level4[3*g+2])) << 1;
    end
    level5[4] = level4[6];
    level5[5] = level4[7];
  end

  // 6 TO 4 ROWS
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level6[2*g]   = level5[3*g] ^ level5[3*g+1] ^ level5[3*g+2];
      level6[2*g+1] = ((level5[3*g] & level5[3*g+1]) | (level5[3*g] & level5[3*g+2])
                       | (level5[3*g+1] & level5[3*g+2])) << 1;
    end
  end

  // 4 TO 3 ROWS
  always_comb begin
    level7[0] = level6[0] ^ level6[1] ^ level6[2];
    level7[1] = ((level6[0] & level6[1]) | (level6[0] & level6[2]) | (level6[1] & level6[2])) << 1;
    level7[2] = level6[3];
  end

  // 3 TO 2 ROWS
  assign sum   = level7[0] ^ level7[1] ^ level7[2];
  assign carry = ((level7[0] & level7[1]) | (level7[0] & level7[2]) | (level7[1] & level7[2])) << 1;

endmodule
