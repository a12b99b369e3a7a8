// ============================================================================
// delay_line.sv  Chain of delay cells
// ============================================================================

module delay_line #(
  parameter int STAGES = 1
) (
  input  logic in,
  output logic out
);

  logic [STAGES:0] chain;

  assign chain[0] = in;

  // The cells are kept because their delay is their function, and synthesis
  // or buffer removal would otherwise drop them.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    (* keep *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A (chain[stage]),
      .X (chain[stage + 1])
    );
  end

  assign out = chain[STAGES];

endmodule
