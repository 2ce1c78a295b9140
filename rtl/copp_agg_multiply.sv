// 12 x 12 unsigned multiply left in carry-save form (two rows)
module copp_agg_multiply (
  input  logic [11:0] multiplicand,
  input  logic [11:0] multiplier,
  output logic [23:0] sum_row,
  output logic [23:0] carry_row
);

  logic [23:0] rows [12];
  logic [23:0] level1 [8];
  logic [23:0] level2 [6];
  logic [23:0] level3 [4];
  logic [23:0] level4 [3];

  // Partial products
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      rows[j] = {12'd0, multiplicand & {12{multiplier[j]}}} << j;
    end
  end

  // Row-wise carry-save reduction, 12 to 2 rows in five levels
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                    | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2])
                    | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    sum_row = level4[0] ^ level4[1] ^ level4[2];
    carry_row = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  end

endmodule
