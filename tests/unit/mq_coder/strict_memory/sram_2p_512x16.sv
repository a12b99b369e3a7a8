// ============================================================================
// sram_2p_512x16.sv  State SRAM model, colliding reads corrupted
// ============================================================================

module sram_2p_512x16 (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [15:0] rdata,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [15:0] wdata,
  input  logic [15:0] wmask,
  input  logic        shift_mode
);

  logic [15:0] memory [512];
  logic [31:0] scramble;

  initial begin
    scramble = 32'h1234_5678;
    for (int i = 0; i < 512; i++) memory[i] = 16'(i * 40503);
  end

  // Read and write on one address at one edge: read data is garbage.
  always_ff @(posedge read_clk) begin
    scramble <= {scramble[30:0], scramble[31] ^ scramble[21] ^ scramble[1] ^ scramble[0]};
    if (read_enable && !shift_mode) begin
      if (write_enable && write_addr == read_addr) begin
        rdata <= scramble[15:0] ^ 16'hA5C3;
      end else begin
        rdata <= memory[read_addr];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable && !shift_mode) begin
      memory[write_addr] <= (memory[write_addr] & ~wmask) | (wdata & wmask);
    end
  end

endmodule
