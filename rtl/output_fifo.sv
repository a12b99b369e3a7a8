// ============================================================================
// output_fifo.sv  Core to half-rate FIFO, 256 words
// ============================================================================

module output_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [15:0] wr_word,
  input  logic        clk_half,
  input  logic        half_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_word,
  input  logic        shift_mode
);

  // The port takes one word every two cycles at most, and three entries
  // cover the four-cycle loop from read request to the credit's return.
  localparam int BUFFER_DEPTH = 3;

  logic [8:0]                    write_pointer;
  logic                          write_accept;
  logic [8:0]                    read_pointer;
  logic                          ram_empty;
  logic                          read_request;
  logic                          read_pending;
  logic [15:0]                   ram_rdata;
  logic [15:0]                   read_data;
  logic                          read_data_valid;
  logic [1:0]                    credit_count;
  logic                          pop;
  logic [BUFFER_DEPTH-1:0]       buffer_valid;
  logic [BUFFER_DEPTH-1:0]       kept_valid;
  logic [BUFFER_DEPTH-1:0]       load_slot;
  logic [BUFFER_DEPTH-1:0][15:0] buffer_word;
  logic                          data_enable;
  logic                          clk_data;
  logic                          clk_bank_write_pointer;
  logic                          clk_bank_read_data;

  // clk_half is divided from clk and each of its rising edges is a rising
  // edge of clk, so both pointers are plain registers and each side reads
  // the other's pointer as a timed path, without synchronizers. A pointer
  // seen from the other side is at most one clk cycle old, which only makes
  // the FIFO look fuller to the writer and emptier to the reader. A word is
  // read no earlier than one clk cycle after its write.

  // ==========================================================================
  // Write side, core clock
  // ==========================================================================

  // wr_ready is registered from the next write pointer and the read pointer
  // of this cycle. The read pointer only advances, so a stale one can only
  // hold off a write.
  logic [8:0] write_pointer_next;

  assign write_accept       = wr_valid & wr_ready;
  assign write_pointer_next = write_pointer + {8'd0, write_accept};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ready <= 1'b1;
    end else begin
      wr_ready <= (write_pointer_next ^ read_pointer) != 9'h100;
    end
  end

  // The gate is also open in reset, because a reset that is low from time
  // zero has no falling edge in simulation
  clock_gate u_bank_gate_write_pointer (
    .clk         (clk_core),
    .enable      (write_accept | ~core_rst_n),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_write_pointer)
  );

  always_ff @(posedge clk_bank_write_pointer or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  sram_2p_256x16 u_output_fifo_ram (
    .read_clk     (clk_half),
    .read_enable  (read_request),
    .read_addr    (read_pointer[7:0]),
    .rdata        (ram_rdata),
    .write_clk    (clk_core),
    .write_enable (write_accept),
    .write_addr   (write_pointer[7:0]),
    .wdata        (wr_word),
    .wmask        ('1),
    .shift_mode   (shift_mode)
  );

  // ==========================================================================
  // Read side, half-rate clock
  // ==========================================================================

  assign ram_empty  = read_pointer == write_pointer;
  assign read_request = !ram_empty && credit_count < 2'(BUFFER_DEPTH);

  // The read pointer keeps its multiplexer. Its load enable follows the
  // write pointer on clk, and a gate latch on clk_half would take it in the
  // same time step as the divider's edge, where zero-delay simulation lets
  // it differ from the flops that read it.
  always_ff @(posedge clk_half or negedge half_rst_n) begin
    if (!half_rst_n) begin
      read_pointer    <= '0;
      read_pending    <= 1'b0;
      read_data_valid <= 1'b0;
      credit_count    <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending    <= read_request;
      read_data_valid <= read_pending;
      credit_count    <= credit_count + 2'(read_request) - 2'(pop);
    end
  end

  // The read data and buffer words change only after a read or while the
  // buffer holds a word, so their clock stops when the output is drained.
  // Entries fill from entry 0, so buffer_valid[0] covers the whole buffer.
  assign data_enable = read_pending | read_data_valid | buffer_valid[0];

  clock_gate u_data_clock_gate (
    .clk         (clk_half),
    .enable      (data_enable),
    .test_enable (shift_mode),
    .gated_clk   (clk_data)
  );

  // Capture at the macro pins, clocked only at the edge that ends a read
  clock_gate u_bank_gate_read_data (
    .clk         (clk_data),
    .enable      (read_pending),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_read_data)
  );

  always_ff @(posedge clk_bank_read_data) begin
    read_data <= ram_rdata;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Entry 0 is the head. A pop shifts every entry down by one, and a new
  // word goes to the lowest entry that is free after the shift.
  assign pop        = buffer_valid[0] & rd_ready;
  assign kept_valid = pop ? buffer_valid >> 1 : buffer_valid;
  assign load_slot  = read_data_valid ? (kept_valid + 1'b1) & ~kept_valid : '0;

  always_ff @(posedge clk_half or negedge half_rst_n) begin
    if (!half_rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= kept_valid | load_slot;
    end
  end

  // An entry is clocked only when it takes a new word or the valid word
  // above it, so a pop leaves the free entries unclocked.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic        load;
    logic [15:0] next_word;
    logic        clk_bank_entry;

    if (entry == BUFFER_DEPTH - 1) begin : g_top
      assign load      = load_slot[entry];
      assign next_word = read_data;
    end else begin : g_lower
      assign load      = load_slot[entry] | (pop & buffer_valid[entry+1]);
      assign next_word = load_slot[entry] ? read_data : buffer_word[entry+1];
    end

    clock_gate u_bank_gate (
      .clk         (clk_data),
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
