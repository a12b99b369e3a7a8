// ============================================================================
// mask_buffer.sv  Ping-pong strip buffer of block mask words
// ============================================================================

module mask_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

  // Write side, in block order
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        commit_valid,
  input  logic        commit_half,
  input  logic [9:0]  commit_width,
  input  logic        commit_last,
  output logic [1:0]  half_free,

  // Read side, data three cycles after the request
  output logic        strip_valid,
  output logic [9:0]  strip_width,
  output logic        strip_last,
  input  logic        read_valid,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,
  input  logic        strip_done
);

  // --------------------------------------------------------------------------
  // Half ownership
  // --------------------------------------------------------------------------
  logic [1:0] written;
  logic [1:0] committed;
  logic [9:0] width [2];
  logic [1:0] last;
  logic       read_half;

  assign half_free   = ~written & ~committed;
  assign strip_valid = committed[read_half];
  assign strip_width = width[read_half];
  assign strip_last  = last[read_half];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       commit_hit;
    logic       clk_bank_commit;
    logic [9:0] half_width;
    logic       half_last;

    assign commit_hit = commit_valid & (commit_half == half[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[half]   <= 1'b0;
        committed[half] <= 1'b0;
      end else begin
        if (write_valid && write_half == half[0]) begin
          written[half] <= 1'b1;
        end
        if (commit_hit) begin
          committed[half] <= 1'b1;
        end
        if (strip_done && read_half == half[0]) begin
          written[half]   <= 1'b0;
          committed[half] <= 1'b0;
        end
      end
    end

    // Strip width and last flag
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (commit_hit),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_commit)
    );

    always_ff @(posedge clk_bank_commit or negedge rst_n) begin
      if (!rst_n) begin
        half_width <= 10'd0;
        half_last  <= 1'b0;
      end else begin
        half_width <= commit_width;
        half_last  <= commit_last;
      end
    end

    assign width[half] = half_width;
    assign last[half]  = half_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (strip_done) begin
      read_half <= ~read_half;
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------
  // Index: 0 half A main, 1 half A tail, 2 half B main, 3 half B tail. A half
  // is either written or read, never both, so each macro sees one port.
  // The address and write data registers load on every edge of their leaf
  // gates, with no hold multiplexer, so the gate alone keeps their value.
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [8:0]  macro_address [4];
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata [4];
  logic [63:0] captured [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_request
    localparam logic HALF = 1'(macro / 2);
    localparam logic TAIL = 1'(macro % 2);

    logic       write_hit;
    logic       read_hit;
    logic       clk_bank_address;
    logic [8:0] address;

    assign write_hit = write_valid & (write_half == HALF) & (write_address[9] == TAIL);
    assign read_hit  = read_valid & (read_half == HALF) & (read_address[9] == TAIL);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[macro] <= 1'b0;
        macro_write[macro]  <= 1'b0;
      end else begin
        macro_enable[macro] <= write_hit | read_hit;
        macro_write[macro]  <= write_hit;
      end
    end

    // Macro address
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write_hit | read_hit),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_address)
    );

    always_ff @(posedge clk_bank_address) begin
      address <= write_hit ? write_address[8:0] : read_address[8:0];
    end

    assign macro_address[macro] = address;

    // Read data is taken straight from the macro pins
    always_ff @(posedge clk) begin
      captured[macro] <= macro_rdata[macro];
    end
  end

  // Write data
  logic clk_bank_write;

  clock_gate u_bank_gate_write (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_write)
  );

  always_ff @(posedge clk_bank_write) begin
    macro_wdata <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  sram_1p_512x64 u_mask_a_main (
    .clk        (clk),
    .shift_mode (shift_mode),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .read       (~macro_write[0]),
    .addr       (macro_address[0]),
    .wdata      (macro_wdata),
    .wmask      ('1),
    .rdata      (macro_rdata[0])
  );

  sram_1p_256x64 u_mask_a_tail (
    .clk        (clk),
    .shift_mode (shift_mode),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .read       (~macro_write[1]),
    .addr       (macro_address[1][7:0]),
    .wdata      (macro_wdata),
    .wmask      ('1),
    .rdata      (macro_rdata[1])
  );

  sram_1p_512x64 u_mask_b_main (
    .clk        (clk),
    .shift_mode (shift_mode),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .read       (~macro_write[2]),
    .addr       (macro_address[2]),
    .wdata      (macro_wdata),
    .wmask      ('1),
    .rdata      (macro_rdata[2])
  );

  sram_1p_256x64 u_mask_b_tail (
    .clk        (clk),
    .shift_mode (shift_mode),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .read       (~macro_write[3]),
    .addr       (macro_address[3][7:0]),
    .wdata      (macro_wdata),
    .wmask      ('1),
    .rdata      (macro_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Read data select
  // --------------------------------------------------------------------------
  logic [1:0] select [3];

  always_ff @(posedge clk) begin
    select[0] <= {read_half, read_address[9]};
    select[1] <= select[0];
    select[2] <= select[1];
  end

  assign read_data = captured[select[2]];

endmodule
