// ============================================================================
// clock_control.sv  Divider, test clock muxes and shift stagger
// ============================================================================

module clock_control #(
  parameter int PIXEL_GROUP = 3,
  parameter int HALF_GROUP  = 2,
  // About 0.25 ns a cell at the fast corner, so ten cells give a 2.5 ns step
  parameter int STEP_STAGES = 10
) (
  input  logic       clk,
  input  logic       pix_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  output logic [3:0] clk_group,
  output logic       clk_pixel,
  output logic       clk_half,
  output logic       out_clk,
  output logic [3:0] scan_en_group,
  output logic       shift_mode
);

  logic       stagger_clk;
  logic [3:0] clock_tap;
  logic [3:0] enable_tap;
  logic       half_source_clk;
  logic       half_divider;

  assign shift_mode = test_mode & scan_en;

  // ==========================================================================
  // Shift groups
  // ==========================================================================

  // The delay chain gets the clock only in shift, so no delay cell toggles
  // and none is in a clock path in functional mode.
  clock_gate u_stagger_gate (
    .clk         (clk),
    .enable      (shift_mode),
    .test_enable (1'b0),
    .gated_clk   (stagger_clk)
  );

  assign clock_tap[0]  = stagger_clk;
  assign enable_tap[0] = shift_mode;

  // One step a group, clock and scan enable alike
  for (genvar g = 1; g < 4; g++) begin : gen_step
    delay_line #(
      .STAGES (STEP_STAGES)
    ) u_clock_delay (
      .in  (clock_tap[g - 1]),
      .out (clock_tap[g])
    );

    delay_line #(
      .STAGES (STEP_STAGES)
    ) u_enable_delay (
      .in  (enable_tap[g - 1]),
      .out (enable_tap[g])
    );
  end

  // Group 0 passes a mux as well, to keep the four insertion delays matched
  for (genvar g = 0; g < 4; g++) begin : gen_group
    clock_mux u_group_mux (
      .clk0    (clk),
      .clk1    (clock_tap[g]),
      .select  (shift_mode),
      .clk_out (clk_group[g])
    );
  end

  assign scan_en_group = enable_tap;

  // ==========================================================================
  // Pixel clock
  // ==========================================================================

  clock_mux u_pixel_mux (
    .clk0    (pix_clk),
    .clk1    (clk_group[PIXEL_GROUP]),
    .select  (test_mode),
    .clk_out (clk_pixel)
  );

  // ==========================================================================
  // Half-rate clock and forwarded output clock
  // ==========================================================================

  assign half_source_clk = clk_group[HALF_GROUP];

  always_ff @(posedge half_source_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_divider <= 1'b0;
    end else begin
      half_divider <= ~half_divider;
    end
  end

  clock_mux u_half_mux (
    .clk0    (half_divider),
    .clk1    (half_source_clk),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  // Own mux from the divider, so the pad load stays off the clk_half tree
  clock_mux u_out_clock_mux (
    .clk0    (half_divider),
    .clk1    (half_source_clk),
    .select  (test_mode),
    .clk_out (out_clk)
  );

endmodule
