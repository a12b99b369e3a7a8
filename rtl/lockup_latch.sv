// ============================================================================
// lockup_latch.sv  Negative-level lockup latch cell
// ============================================================================

module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Kept although its output has no load before the chains are stitched
  (* keep *)
  sg13g2_dllrq_1 u_cell (
    .GATE_N  (clk),
    .D       (d),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
