// ============================================================================
// segmenter_colors.sv  Rounded class averages and the color register
// ============================================================================

module segmenter_colors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

  // Class sums of one block
  input  logic        sums_done,
  input  logic [41:0] foreground_sum,
  input  logic [41:0] background_sum,
  input  logic [6:0]  foreground_count,
  input  logic        block_flat,
  input  logic        block_filler,

  // Page end marker
  input  logic        end_load,
  input  logic [11:0] end_strips,
  input  logic        end_short,

  // To the packetizer
  output logic        color_valid,
  output logic        color_end,
  output logic [1:0]  color_flags,
  output logic [23:0] color_foreground,
  output logic [23:0] color_background,
  output logic [11:0] color_strips,
  output logic        color_short,
  input  logic        color_ready
);

  // --------------------------------------------------------------------------
  // Numerators with half the count added for rounding
  // --------------------------------------------------------------------------
  logic [6:0]  background_count;
  logic [13:0] numerator [6];
  logic [6:0]  divisor [2];

  assign background_count = 7'd64 - foreground_count;

  for (genvar channel = 0; channel < 3; channel++) begin : g_numerator
    assign numerator[channel]     = foreground_sum[28 - 14*channel +: 14] + {8'd0, foreground_count[6:1]};
    assign numerator[channel + 3] = background_sum[28 - 14*channel +: 14] + {8'd0, background_count[6:1]};
  end

  assign divisor[0] = foreground_count;
  assign divisor[1] = background_count;

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------
  logic       divide_active;
  logic [1:0] divide_step;
  logic       divide_done;
  logic [6:0] divisor_q [2];
  logic       empty_foreground;
  logic [1:0] flags_q;
  logic [7:0] quotient [6];
  logic       step;
  logic       clk_bank_divisor;

  assign step = divide_active & ~divide_done;

  clock_gate u_bank_gate_divisor (
    .clk         (clk),
    .enable      (sums_done),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_divisor)
  );

  always_ff @(posedge clk_bank_divisor) begin
    divisor_q[0]     <= divisor[0];
    divisor_q[1]     <= divisor[1];
    empty_foreground <= foreground_count == 7'd0;
    flags_q          <= {block_filler, block_flat};
  end

  for (genvar index = 0; index < 6; index++) begin : g_divider
    segmenter_divider u_divider (
      .clk        (clk),
      .shift_mode (shift_mode),
      .load       (sums_done),
      .step       (step),
      .numerator  (numerator[index]),
      .divisor    (divisor_q[index / 3]),
      .quotient   (quotient[index])
    );
  end

  // The divisor register loads with the numerators, so the first step sees it
  logic transfer;
  logic color_free;

  assign color_free = ~color_valid | color_ready;
  assign transfer   = divide_active & divide_done & color_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active <= 1'b0;
      divide_step   <= 2'd0;
      divide_done   <= 1'b0;
    end else begin
      if (sums_done) begin
        divide_active <= 1'b1;
        divide_step   <= 2'd0;
        divide_done   <= 1'b0;
      end else if (step) begin
        divide_step <= divide_step + 2'd1;
        divide_done <= divide_step == 2'd3;
      end else if (transfer) begin
        divide_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Color register
  // --------------------------------------------------------------------------
  logic [23:0] foreground_color;
  logic [23:0] background_color;

  assign background_color = {quotient[3], quotient[4], quotient[5]};
  assign foreground_color = empty_foreground ? background_color : {quotient[0], quotient[1], quotient[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
      color_end   <= 1'b0;
    end else if (transfer | end_load) begin
      color_valid <= 1'b1;
      color_end   <= end_load;
    end else if (color_ready) begin
      color_valid <= 1'b0;
    end
  end

  logic clk_bank_color;
  logic clk_bank_end;

  clock_gate u_bank_gate_color (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_color)
  );

  clock_gate u_bank_gate_end (
    .clk         (clk),
    .enable      (end_load),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_end)
  );

  always_ff @(posedge clk_bank_color) begin
    color_flags      <= flags_q;
    color_foreground <= foreground_color;
    color_background <= background_color;
  end

  always_ff @(posedge clk_bank_end) begin
    color_strips <= end_strips;
    color_short  <= end_short;
  end

endmodule
