// ============================================================================
// scan_shift_sim_delay.v  Delay cell with the corner's delay
// ============================================================================
`timescale 1ns/1ps

// Replaces the kit's zero-delay model, so that the stagger steps and the
// scan enable taps are seen in simulation
module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input  A;

  assign #(`DELAY_CELL_NS) X = A;
endmodule
