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
  logic                          clk_bank_read_pointer;
  logic                          clk_bank_read_data;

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
      read_pending    <= 1'b0;
      read_data_valid <= 1'b0;
      credit_count    <= '0;
    end else begin
      read_pending    <= read_request;
      read_data_valid <= read_pending;
      credit_count    <= credit_count + 3'(read_request) - 3'(pop);
    end
  end

  // Read pointer, with the gate also open in reset because a reset that is
  // low from time zero has no falling edge in simulation
  clock_gate u_bank_gate_read_pointer (
    .clk         (clk_core),
    .enable      (read_request | ~core_rst_n),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_read_pointer)
  );

  always_ff @(posedge clk_bank_read_pointer or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Capture at the macro pins, clocked only at the edge that ends a read
  clock_gate u_bank_gate_read_data (
    .clk         (clk_core),
    .enable      (read_pending),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_read_data)
  );

  always_ff @(posedge clk_bank_read_data) begin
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
  assign load_slot  = read_data_valid ? (kept_valid + 1'b1) & ~kept_valid : '0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= kept_valid | load_slot;
    end
  end

  // An entry is clocked only when it takes a new word or the valid word
  // above it. A pop leaves the entries above the last valid one unclocked,
  // since their words are no longer read.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic        load;
    logic [24:0] next_word;
    logic        clk_bank_entry;

    if (entry == BUFFER_DEPTH - 1) begin : g_top
      assign load      = load_slot[entry];
      assign next_word = read_data;
    end else begin : g_lower
      assign load      = load_slot[entry] | (pop & buffer_valid[entry+1]);
      assign next_word = load_slot[entry] ? read_data : buffer_word[entry+1];
    end

    clock_gate u_bank_gate (
      .clk         (clk_core),
      .enable      (load),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_entry)
    );

    always_ff @(posedge clk_bank_entry) begin
      buffer_word[entry] <= next_word;
    end
  end

  assign rd_valid = buffer_valid[0];
  assign rd_word  = buffer_word[0];

endmodule
