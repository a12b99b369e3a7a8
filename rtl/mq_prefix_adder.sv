// ============================================================================
// mq_prefix_adder.sv  Kogge-Stone adder for the coder loops
// ============================================================================

module mq_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The coder loops must close in one cycle, so the carry tree is written
  // out here and its levels are kept. Area-oriented mapping otherwise folds
  // the tree back into a ripple chain about twice as slow. The operand level
  // is not kept, because with constant operand bits it would only rename the
  // registers that drive it.
  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_operand;
  logic [WIDTH:0] propagate_operand;

  // Bit 0 of the tree carries the carry in.
  assign generate_operand = {a & b, carry_in};
  assign propagate_operand = {a ^ b, 1'b0};

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    logic [WIDTH:0] generate_below;
    logic [WIDTH:0] propagate_below;
    (* keep *) logic [WIDTH:0] generate_group;
    (* keep *) logic [WIDTH:0] propagate_group;

    if (level == 1) begin : g_operand
      assign generate_below = generate_operand;
      assign propagate_below = propagate_operand;
    end else begin : g_tree
      assign generate_below = g_level[level - 1].generate_group;
      assign propagate_below = g_level[level - 1].propagate_group;
    end

    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        assign generate_group[position] = generate_below[position]
            | (propagate_below[position] & generate_below[position - SPAN]);
        assign propagate_group[position] = propagate_below[position]
            & propagate_below[position - SPAN];
      end else begin : g_pass
        assign generate_group[position] = generate_below[position];
        assign propagate_group[position] = propagate_below[position];
      end
    end
  end

  assign sum = (a ^ b) ^ g_level[LEVELS].generate_group[WIDTH-1:0];
  assign carry_out = g_level[LEVELS].generate_group[WIDTH];

endmodule
