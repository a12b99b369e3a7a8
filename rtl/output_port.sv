// ============================================================================
// output_port.sv  Word to byte serializer on the forwarded clock
// ============================================================================

module output_port (
  input  logic        clk_half,
  input  logic        half_rst_n,
  input  logic        shift_mode,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [15:0] rd_word,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic [7:0] low_byte;
  logic       low_valid;
  logic       advance;
  logic       word_taken;
  logic       low_load;
  logic       clk_bank_low_byte;

  // The byte register is free when empty or sent at this edge
  assign advance    = ~out_valid | out_ready;
  assign rd_ready   = advance & ~low_valid;
  assign word_taken = rd_valid & rd_ready;

  // Bits 15:8 first
  always_ff @(posedge clk_half or negedge half_rst_n) begin
    if (!half_rst_n) begin
      out_valid <= 1'b0;
      low_valid <= 1'b0;
      out_data  <= '0;
    end else if (advance) begin
      out_valid <= low_valid | rd_valid;
      low_valid <= word_taken;
      if (low_valid) begin
        out_data <= low_byte;
      end else if (rd_valid) begin
        out_data <= rd_word[15:8];
      end
    end
  end

  // The low byte loads whenever it is free and a word waits, taken or not,
  // so its gate enable stays off the out_ready input path. A word that is
  // not taken stays at the FIFO head and is loaded again.
  assign low_load = rd_valid & ~low_valid;

  clock_gate u_bank_gate_low_byte (
    .clk         (clk_half),
    .enable      (low_load),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_low_byte)
  );

  always_ff @(posedge clk_bank_low_byte) begin
    low_byte <= rd_word[7:0];
  end

endmodule
