// ============================================================================
// segmenter_classifier.sv  Pixel classes, mask word and class sums
// ============================================================================

module segmenter_classifier #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                shift_mode,

  // One group of LANES pixels per cycle
  input  logic                group_valid,
  input  logic                group_first,
  input  logic                group_last,
  input  logic                group_flat,
  input  logic                group_filler,
  input  logic [7:0]          group_level,
  input  logic [LANES*24-1:0] group_pixels,

  // Mask word, valid while mask_done
  output logic                mask_done,
  output logic [63:0]         mask_word,

  // Class sums, valid while sums_done
  output logic                sums_done,
  output logic [41:0]         foreground_sum,
  output logic [41:0]         background_sum,
  output logic [6:0]          foreground_count
);

  // --------------------------------------------------------------------------
  // Stage 1: buffer read
  // --------------------------------------------------------------------------
  logic                s1_valid;
  logic                s1_first;
  logic                s1_last;
  logic                s1_flat;
  logic [7:0]          s1_level;
  logic [LANES*24-1:0] s1_pixels;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= group_valid;
    end
  end

  // Filler blocks are white and flat
  always_ff @(posedge clk) begin
    s1_first  <= group_first;
    s1_last   <= group_last;
    s1_flat   <= group_flat | group_filler;
    s1_level  <= group_level;
    s1_pixels <= group_filler ? '1 : group_pixels;
  end

  // --------------------------------------------------------------------------
  // Stage 2: luma as carry-save pairs
  // --------------------------------------------------------------------------
  logic                s2_valid;
  logic                s2_first;
  logic                s2_last;
  logic                s2_flat;
  logic [7:0]          s2_level;
  logic [LANES*24-1:0] s2_pixels;
  logic [15:0]         s2_sum   [LANES];
  logic [15:0]         s2_carry [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_luma
    logic [15:0] sum;
    logic [15:0] carry;

    segmenter_luma u_luma (
      .pixel (s1_pixels[lane*24 +: 24]),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      s2_sum[lane]   <= sum;
      s2_carry[lane] <= carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first  <= s1_first;
    s2_last   <= s1_last;
    s2_flat   <= s1_flat;
    s2_level  <= s1_level;
    s2_pixels <= s1_pixels;
  end

  // --------------------------------------------------------------------------
  // Stage 3: compare with the block threshold
  // --------------------------------------------------------------------------
  logic                s3_valid;
  logic                s3_first;
  logic                s3_last;
  logic [LANES-1:0]    s3_mask;
  logic [LANES*24-1:0] s3_pixels;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [15:0] luma;

    assign luma = s2_sum[lane] + s2_carry[lane];

    always_ff @(posedge clk) begin
      s3_mask[lane] <= ~s2_flat & (luma[15:8] < s2_level);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first  <= s2_first;
    s3_last   <= s2_last;
    s3_pixels <= s2_pixels;
  end

  // --------------------------------------------------------------------------
  // Stage 4: lane sums and the mask word
  // --------------------------------------------------------------------------
  // Only the foreground sum waits on the mask. The sum of all pixels is kept
  // beside it, and the background sum is their difference at the end of the
  // block.
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic [9:0]  s4_foreground [3];
  logic [9:0]  s4_all [3];
  logic [2:0]  s4_count;

  // The lanes are added in pairs first, so the adders form a tree.
  localparam int PAIRS = (LANES + 1) / 2;

  for (genvar channel = 0; channel < 3; channel++) begin : g_lane_sum
    logic [9:0] lane_all        [2*PAIRS];
    logic [9:0] lane_foreground [2*PAIRS];
    logic [9:0] pair_all        [PAIRS];
    logic [9:0] pair_foreground [PAIRS];
    logic [9:0] foreground;
    logic [9:0] all;

    always_comb begin
      for (int lane = 0; lane < 2 * PAIRS; lane++) begin
        lane_all[lane]        = 10'd0;
        lane_foreground[lane] = 10'd0;
        if (lane < LANES) begin
          lane_all[lane]        = {2'd0, s3_pixels[lane*24 + 16 - 8*channel +: 8]};
          lane_foreground[lane] = s3_mask[lane] ? lane_all[lane] : 10'd0;
        end
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_all[pair]        = lane_all[2*pair] + lane_all[2*pair + 1];
        pair_foreground[pair] = lane_foreground[2*pair] + lane_foreground[2*pair + 1];
      end
      all = 10'd0;
      foreground = 10'd0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        all        = all + pair_all[pair];
        foreground = foreground + pair_foreground[pair];
      end
    end

    always_ff @(posedge clk) begin
      s4_foreground[channel] <= foreground;
      s4_all[channel]        <= all;
    end
  end

  logic [2:0] lane_count;

  always_comb begin
    lane_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count = lane_count + {2'd0, s3_mask[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_last  <= s3_last;
    s4_count <= lane_count;
  end

  // Lanes shift in from the top, so bit 8r+c ends up as pixel (r, c)
  logic clk_bank_mask;

  clock_gate u_bank_gate_mask (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_mask)
  );

  always_ff @(posedge clk_bank_mask) begin
    mask_word <= {s3_mask, mask_word[63:LANES]};
  end

  assign mask_done = s4_valid & s4_last;

  // --------------------------------------------------------------------------
  // Stage 5: block accumulators
  // --------------------------------------------------------------------------
  logic [13:0] foreground_total [3];
  logic [13:0] all_total [3];
  logic        clk_bank_sums;

  clock_gate u_bank_gate_sums (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_sums)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_accumulate
    always_ff @(posedge clk_bank_sums) begin
      foreground_total[channel] <= s4_first ? {4'd0, s4_foreground[channel]} : foreground_total[channel] + {4'd0, s4_foreground[channel]};
      all_total[channel]        <= s4_first ? {4'd0, s4_all[channel]} : all_total[channel] + {4'd0, s4_all[channel]};
    end

    assign foreground_sum[28 - 14*channel +: 14] = foreground_total[channel];
    assign background_sum[28 - 14*channel +: 14] = all_total[channel] - foreground_total[channel];
  end

  always_ff @(posedge clk_bank_sums) begin
    foreground_count <= s4_first ? {4'd0, s4_count} : foreground_count + {4'd0, s4_count};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= s4_valid & s4_last;
    end
  end

endmodule
