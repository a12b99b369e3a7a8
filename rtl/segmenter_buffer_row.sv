// ============================================================================
// segmenter_buffer_row.sv  One pixel row of both block buffers
// ============================================================================

module segmenter_buffer_row #(
  parameter int LANES = 2
) (
  input  logic [LANES-1:0]      clk_lane,
  input  logic                  shift_mode,

  // Shift enable of each chain of each slot
  input  logic [2*LANES-1:0]    shift,

  // Chain inputs from the next row (row 7 takes the pixel), outputs toward row 0
  input  logic [2*LANES*24-1:0] shift_in,
  output logic [2*LANES*24-1:0] shift_out
);

  // Each slot holds LANES shift chains; chain j takes pixels j, j+LANES, ...
  // of the block, so after a fill its head holds the pixel that lane j needs
  // first and a drain shifts all chains of the slot once per group. A chain
  // runs on the clock of its lane, since the chains of one lane are placed
  // together.
  localparam int DEPTH = 8 / LANES;

  for (genvar chain = 0; chain < 2 * LANES; chain++) begin : g_chain
    logic [23:0] pixel [DEPTH];
    logic        clk_bank_chain;

    // Chain clock gate
    clock_gate u_bank_gate (
      .clk         (clk_lane[chain % LANES]),
      .enable      (shift[chain]),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_chain)
    );

    for (genvar position = 0; position < DEPTH; position++) begin : g_position
      always_ff @(posedge clk_bank_chain) begin
        if (position == DEPTH - 1) begin
          pixel[position] <= shift_in[chain*24 +: 24];
        end else begin
          pixel[position] <= pixel[position + 1];
        end
      end
    end

    assign shift_out[chain*24 +: 24] = pixel[0];
  end

endmodule
