// ============================================================================
// clock_gate.sv  Latch-based clock gate cell
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef VERILATOR
  // RTL simulation uses this equal latch, because the kit cell's latch
  // primitive and timing checks simulate slowly in this simulator.
  // Synthesis, the equivalence check and netlist simulations keep the cell.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;
`else
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );
`endif

endmodule
