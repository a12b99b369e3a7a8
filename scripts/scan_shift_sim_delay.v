// ============================================================================
// scan_shift_sim_delay.v  Stagger delay cell with the corner's delay
// ============================================================================
`timescale 1ns/1ps

// Takes the place of sg13g2_dlygate4sd3_1 in the stagger and scan enable
// delay lines only, so that the steps between groups are seen in simulation
module scan_shift_sim_step_cell (X, A);
  output X;
  input  A;

  assign #(`DELAY_CELL_NS) X = A;
endmodule
