// ============================================================================
// input_fifo.sv  Pixel to core clock crossing FIFO, 256 words
// ============================================================================

module input_fifo (
  input  logic        clk_pixel,
  input  logic        pixel_rst_n,
  input  logic        wr_valid,
  input  logic [24:0] wr_word,
  output logic        wr_space,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [24:0] rd_word,
  input  logic        shift_mode
);

  // After wr_space falls, pixel_input can still deliver the word it holds,
  // two words on the pins and the one launched on the last high pix_ready.
  localparam int IN_FLIGHT = 4;

  // Four entries cover the four-cycle loop from read request to the credit's
  // return, so the read side sustains one word a cycle.
  localparam int BUFFER_DEPTH = 4;

  logic [8:0]                    write_pointer;
  logic [8:0]                    write_pointer_next;
  logic [8:0]                    write_gray;
  logic [8:0]                    write_gray_synced;
  logic [8:0]                    write_used;
  logic [8:0]                    read_pointer;
  logic [8:0]                    read_pointer_next;
  logic [8:0]                    read_gray;
  logic [8:0]                    read_gray_synced;
  logic [8:0]                    read_pointer_synced;
  logic                          ram_empty;
  logic                          read_request;
  logic                          read_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                   ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0]                   read_data;
  logic                          read_data_valid;
  logic [2:0]                    credit_count;
  logic                          pop;
  logic [BUFFER_DEPTH-1:0]       buffer_valid;
  logic [BUFFER_DEPTH-1:0]       kept_valid;
  logic [BUFFER_DEPTH-1:0]       load_slot;
  logic [BUFFER_DEPTH-1:0][24:0] buffer_word;
  logic [BUFFER_DEPTH-1:0][24:0] kept_word;

  // ==========================================================================
  // Write side, pixel clock
  // ==========================================================================

  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge clk_pixel or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  synchronizer #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (clk_pixel),
    .rst_n (pixel_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Gray to binary
  for (genvar i = 0; i < 9; i++) begin : gen_read_binary
    assign read_pointer_synced[i] = ^(read_gray_synced >> i);
  end

  assign write_used = write_pointer - read_pointer_synced;
  assign wr_space   = write_used <= 9'(256 - IN_FLIGHT);

  // ==========================================================================
  // Storage
  // ==========================================================================

  sram_2p_256x32 u_input_fifo_ram (
    .read_clk     (clk_core),
    .read_enable  (read_request),
    .read_addr    (read_pointer[7:0]),
    .rdata        (ram_rdata),
    .write_clk    (clk_pixel),
    .write_enable (wr_valid),
    .write_addr   (write_pointer[7:0]),
    .wdata        ({7'd0, wr_word}),
    .wmask        ({7'd0, {25{1'b1}}}),
    .shift_mode   (shift_mode)
  );

  // ==========================================================================
  // Read side, core clock
  // ==========================================================================

  synchronizer #(
    .WIDTH (9)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign ram_empty         = read_gray == write_gray_synced;
  assign read_request      = !ram_empty && credit_count < 3'(BUFFER_DEPTH);
  assign read_pointer_next = read_pointer + 9'd1;

  // Credits count words read and not yet taken, in the macro, the capture
  // flops or the buffer.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer    <= '0;
      read_gray       <= '0;
      read_pending    <= 1'b0;
      read_data_valid <= 1'b0;
      credit_count    <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_pending    <= read_request;
      read_data_valid <= read_pending;
      credit_count    <= credit_count + 3'(read_request) - 3'(pop);
    end
  end

  // Capture at the macro pins
  always_ff @(posedge clk_core) begin
    read_data <= ram_rdata[24:0];
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Entry 0 is the head, so rd_word and rd_valid come straight from flops.
  // A pop shifts every entry down by one, and a new word goes to the lowest
  // entry that is free after the shift.
  assign pop        = buffer_valid[0] & rd_ready;
  assign kept_valid = pop ? buffer_valid >> 1 : buffer_valid;
  assign kept_word  = pop ? buffer_word >> 25 : buffer_word;
  assign load_slot  = read_data_valid ? (kept_valid + 1'b1) & ~kept_valid : '0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= kept_valid | load_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffer_word[entry] <= load_slot[entry] ? read_data : kept_word[entry];
    end
  end

  assign rd_valid = buffer_valid[0];
  assign rd_word  = buffer_word[0];

endmodule
