// ============================================================================
// segmenter_divider.sv  Two quotient bits per cycle, 8-bit quotient
// ============================================================================

module segmenter_divider (
  input  logic        clk,
  input  logic        shift_mode,
  input  logic        load,
  input  logic        step,
  input  logic [13:0] numerator,
  input  logic [6:0]  divisor,
  output logic [7:0]  quotient
);

  // The numerator is below 256 times the divisor, so the quotient fits in
  // eight bits and the first partial remainder numerator[13:8] is below it.
  logic [5:0] remainder;
  logic [7:0] pending;

  logic [6:0] partial_high;
  logic [7:0] trial_high;
  logic       bit_high;
  logic [5:0] remainder_high;
  logic [6:0] partial_low;
  logic [7:0] trial_low;
  logic       bit_low;
  logic [5:0] remainder_low;

  // Each quotient bit is the carry of one trial subtraction
  assign partial_high   = {remainder, pending[7]};
  assign trial_high     = {1'b0, partial_high} - {1'b0, divisor};
  assign bit_high       = ~trial_high[7];
  assign remainder_high = bit_high ? trial_high[5:0] : partial_high[5:0];

  assign partial_low    = {remainder_high, pending[6]};
  assign trial_low      = {1'b0, partial_low} - {1'b0, divisor};
  assign bit_low        = ~trial_low[7];
  assign remainder_low  = bit_low ? trial_low[5:0] : partial_low[5:0];

  // The quotient also shifts on the load edge, so that one gate serves the
  // whole divider. The four steps replace all eight bits before it is read.
  logic clk_bank_divider;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_divider)
  );

  always_ff @(posedge clk_bank_divider) begin
    remainder <= load ? numerator[13:8] : remainder_low;
    pending   <= load ? numerator[7:0] : {pending[5:0], 2'd0};
    quotient  <= {quotient[5:0], bit_high, bit_low};
  end

endmodule
