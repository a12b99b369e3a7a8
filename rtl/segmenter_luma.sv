// ============================================================================
// segmenter_luma.sv  Luma weights as a carry-save pair
// ============================================================================

module segmenter_luma (
  input  logic [23:0] pixel,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  logic [15:0] red;
  logic [15:0] green;
  logic [15:0] blue;

  assign red   = {8'd0, pixel[23:16]};
  assign green = {8'd0, pixel[15:8]};
  assign blue  = {8'd0, pixel[7:0]};

  // 77 R + 150 G + 29 B as twelve shifted terms; the total stays below 2^16
  logic [15:0] term [12];

  assign term[0]  = red << 6;
  assign term[1]  = red << 3;
  assign term[2]  = red << 2;
  assign term[3]  = red;
  assign term[4]  = green << 7;
  assign term[5]  = green << 4;
  assign term[6]  = green << 2;
  assign term[7]  = green << 1;
  assign term[8]  = blue << 4;
  assign term[9]  = blue << 3;
  assign term[10] = blue << 2;
  assign term[11] = blue;

  // Carry-save tree, five levels of 3:2 compressors
  logic [15:0] level1 [8];
  logic [15:0] level2 [6];
  logic [15:0] level3 [4];
  logic [15:0] level4 [3];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    assign level1[2*i]   = term[3*i] ^ term[3*i+1] ^ term[3*i+2];
    assign level1[2*i+1] = ((term[3*i] & term[3*i+1]) | (term[3*i] & term[3*i+2]) | (term[3*i+1] & term[3*i+2])) << 1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    assign level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
    assign level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
  end
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
    assign level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  assign level4[2] = level3[3];

  assign sum   = level4[0] ^ level4[1] ^ level4[2];
  assign carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;

endmodule
