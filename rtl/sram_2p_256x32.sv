// ============================================================================
// sram_2p_256x32.sv  Two-port 256x32 SRAM, clock off in shift
// ============================================================================

module sram_2p_256x32 (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  input  logic        shift_mode
);

  logic read_macro_clk;
  logic write_macro_clk;

  // Macro clocks off in shift
  clock_gate u_read_clock_gate (
    .clk         (read_clk),
    .enable      (~shift_mode),
    .test_enable (1'b0),
    .gated_clk   (read_macro_clk)
  );

  clock_gate u_write_clock_gate (
    .clk         (write_clk),
    .enable      (~shift_mode),
    .test_enable (1'b0),
    .gated_clk   (write_macro_clk)
  );

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (read_macro_clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (write_macro_clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        (wmask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
