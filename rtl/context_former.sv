// ============================================================================
// context_former.sv  Raster read-back and ten-pixel template contexts
// ============================================================================

module context_former (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

  // Mask buffer read side
  input  logic        strip_valid,
  input  logic [9:0]  strip_width,
  input  logic        strip_last,
  output logic        read_valid,
  output logic [9:0]  read_address,
  input  logic [63:0] read_data,
  output logic        strip_done,

  // Coder
  output logic        page_start,
  input  logic        coder_busy,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [9:0]  dec_context,
  output logic        dec_bit,
  output logic        dec_last
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_START,
    FETCH_RUN,
    FETCH_DRAIN
  } fetch_state_t;

  // --------------------------------------------------------------------------
  // Fetch of one mask word per row and block, in raster order
  // --------------------------------------------------------------------------
  fetch_state_t fetch_state;
  logic [9:0]   fetch_width;
  logic         fetch_page_last;
  logic         fetch_top;
  logic [2:0]   fetch_row;
  logic [9:0]   fetch_block;
  logic         page_continues;

  logic [2:0]   in_flight;
  logic         record_valid;
  logic [2:0]   queue_count;
  logic         queue_idle;
  logic         fetch_row_end;
  logic         fetch_start;
  logic         strip_take;

  // Request, macro and capture stages of each read
  logic [2:0]   pipe_valid;
  logic [2:0]   pipe_row      [3];
  logic [1:0]   pipe_lane     [3];
  logic [7:0]   pipe_address  [3];
  logic [2:0]   pipe_row_end;
  logic [2:0]   pipe_page_end;
  logic [2:0]   pipe_top;

  logic        line_enable;
  logic        line_write;
  logic        line_read;
  logic        line_store;
  logic [7:0]  line_address;
  logic [63:0] line_wdata;
  logic [63:0] line_wmask;
  logic [63:0] line_rdata;
  logic [63:0] line_captured;
  logic [15:0] line_rows;

  assign in_flight     = {2'd0, pipe_valid[0]} + {2'd0, pipe_valid[1]} + {2'd0, pipe_valid[2]}
                       + {2'd0, record_valid};
  assign fetch_row_end = fetch_block == fetch_width - 10'd1;
  assign fetch_start   = (fetch_state == FETCH_RUN) & ((queue_count + in_flight) < 3'(DEPTH));
  assign strip_take    = (fetch_state == FETCH_IDLE) & strip_valid & ~strip_done;

  assign read_valid   = fetch_start;
  assign read_address = fetch_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state     <= FETCH_IDLE;
      fetch_row       <= 3'd0;
      fetch_block     <= 10'd0;
      page_continues  <= 1'b0;
      page_start      <= 1'b0;
      strip_done      <= 1'b0;
    end else begin
      page_start <= 1'b0;
      strip_done <= 1'b0;

      case (fetch_state)
        // strip_done is still high for one cycle after the drain
        FETCH_IDLE: begin
          if (strip_take) begin
            fetch_row       <= 3'd0;
            fetch_block     <= 10'd0;
            if (page_continues) begin
              fetch_state <= FETCH_RUN;
            end else begin
              fetch_state <= FETCH_START;
            end
          end
        end

        // A new page clears the coder's contexts first
        FETCH_START: begin
          if (queue_idle & ~coder_busy) begin
            page_start     <= 1'b1;
            page_continues <= 1'b1;
            fetch_state <= FETCH_RUN;
          end
        end

        FETCH_RUN: begin
          if (fetch_start) begin
            if (fetch_row_end) begin
              fetch_block <= 10'd0;
              fetch_row   <= fetch_row + 3'd1;
              if (fetch_row == 3'd7) begin
                fetch_state <= FETCH_DRAIN;
              end
            end else begin
              fetch_block <= fetch_block + 10'd1;
            end
          end
        end

        // The line buffer port must be free before the next strip reads it
        FETCH_DRAIN: begin
          if (pipe_valid == 3'd0 && !line_enable) begin
            strip_done     <= 1'b1;
            page_continues <= ~fetch_page_last;
            fetch_state    <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // Strip settings
  logic clk_bank_strip;

  clock_gate u_bank_gate_strip (
    .clk         (clk),
    .enable      (strip_take),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_strip)
  );

  always_ff @(posedge clk_bank_strip or negedge rst_n) begin
    if (!rst_n) begin
      fetch_width     <= 10'd0;
      fetch_page_last <= 1'b0;
      fetch_top       <= 1'b0;
    end else begin
      fetch_width     <= strip_width;
      fetch_page_last <= strip_last;
      fetch_top       <= ~page_continues;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], fetch_start};
    end
  end

  always_ff @(posedge clk) begin
    pipe_row[0]      <= fetch_row;
    pipe_lane[0]     <= fetch_block[1:0];
    pipe_address[0]  <= fetch_block[9:2];
    pipe_row_end[0]  <= fetch_row_end;
    pipe_page_end[0] <= fetch_row_end & (fetch_row == 3'd7) & fetch_page_last;
    pipe_top[0]      <= fetch_top;
    for (int stage = 1; stage < 3; stage++) begin
      pipe_row[stage]      <= pipe_row[stage - 1];
      pipe_lane[stage]     <= pipe_lane[stage - 1];
      pipe_address[stage]  <= pipe_address[stage - 1];
      pipe_row_end[stage]  <= pipe_row_end[stage - 1];
      pipe_page_end[stage] <= pipe_page_end[stage - 1];
      pipe_top[stage]      <= pipe_top[stage - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer of rows 6 and 7 of the previous strip
  // --------------------------------------------------------------------------
  // Word w holds blocks 4w to 4w+3; block 4w+k sits at bits 16k (row 6) and
  // 16k+8 (row 7). Rows 0 and 1 read it, row 7 rewrites it afterwards.
  assign line_read  = fetch_start & (fetch_row < 3'd2) & ~fetch_top;
  assign line_store = pipe_valid[2] & (pipe_row[2] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable <= 1'b0;
      line_write  <= 1'b0;
    end else begin
      line_enable <= line_read | line_store;
      line_write  <= line_store;
    end
  end

  // Line buffer address
  logic clk_bank_line_address;

  clock_gate u_bank_gate_line_address (
    .clk         (clk),
    .enable      (line_store | line_read),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_line_address)
  );

  always_ff @(posedge clk_bank_line_address) begin
    line_address <= line_store ? pipe_address[2] : fetch_block[9:2];
  end

  // Line buffer write data and mask
  logic clk_bank_line_data;

  clock_gate u_bank_gate_line_data (
    .clk         (clk),
    .enable      (line_store),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_line_data)
  );

  always_ff @(posedge clk_bank_line_data) begin
    line_wdata <= {4{read_data[63:48]}};
    line_wmask <= 64'hFFFF << {pipe_lane[2], 4'd0};
  end

  sram_1p_256x64 u_line_buffer (
    .clk        (clk),
    .shift_mode (shift_mode),
    .enable     (line_enable),
    .write      (line_write),
    .read       (~line_write),
    .addr       (line_address),
    .wdata      (line_wdata),
    .wmask      (line_wmask),
    .rdata      (line_rdata)
  );

  always_ff @(posedge clk) begin
    line_captured <= line_rdata;
  end

  // Row and lane of the stage 2 read, decoded one stage early so that the
  // wide selects below run from flops
  logic [7:0] row_pick;
  logic [3:0] lane_pick;

  always_ff @(posedge clk) begin
    row_pick  <= 8'd1 << pipe_row[1];
    lane_pick <= pipe_top[1] ? 4'd0 : 4'd1 << pipe_lane[1];
  end

  always_comb begin
    line_rows = 16'd0;
    for (int lane = 0; lane < 4; lane++) begin
      line_rows = line_rows | ({16{lane_pick[lane]}} & line_captured[16*lane +: 16]);
    end
  end

  // --------------------------------------------------------------------------
  // Record of one block row and the two rows above it
  // --------------------------------------------------------------------------
  // The record is registered ahead of the queue, so the wide read data select
  // and the queue load never share a cycle.
  logic [7:0] record_current;
  logic [7:0] record_above1;
  logic [7:0] record_above2;

  always_comb begin
    record_current = 8'd0;
    record_above1  = {8{row_pick[0]}} & line_rows[15:8];
    record_above2  = ({8{row_pick[0]}} & line_rows[7:0]) | ({8{row_pick[1]}} & line_rows[15:8]);
    for (int row = 0; row < 8; row++) begin
      record_current = record_current | ({8{row_pick[row]}} & read_data[8*row +: 8]);
      if (row >= 1) begin
        record_above1 = record_above1 | ({8{row_pick[row]}} & read_data[8*(row-1) +: 8]);
      end
      if (row >= 2) begin
        record_above2 = record_above2 | ({8{row_pick[row]}} & read_data[8*(row-2) +: 8]);
      end
    end
  end

  logic [7:0] staged_current;
  logic [7:0] staged_above1;
  logic [7:0] staged_above2;
  logic       staged_row_end;
  logic       staged_page_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= pipe_valid[2];
    end
  end

  // Staged record
  logic clk_bank_staged;

  clock_gate u_bank_gate_staged (
    .clk         (clk),
    .enable      (pipe_valid[2]),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_staged)
  );

  always_ff @(posedge clk_bank_staged) begin
    staged_current  <= record_current;
    staged_above1   <= record_above1;
    staged_above2   <= record_above2;
    staged_row_end  <= pipe_row_end[2];
    staged_page_end <= pipe_page_end[2];
  end

  // --------------------------------------------------------------------------
  // Record queue, shifting toward entry 0
  // --------------------------------------------------------------------------
  logic [7:0] queue_current [DEPTH];
  logic [7:0] queue_above1  [DEPTH];
  logic [7:0] queue_above2  [DEPTH];
  logic       queue_row_end [DEPTH];
  logic       queue_page_end [DEPTH];

  logic       push;
  logic       pop;

  assign push = record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // The load select of each entry is decoded for both cases of pop, which
  // comes late from the coder's ready. Each entry has its own leaf gate. The
  // last entry loads only from the staged record and holds on a pop that
  // does not refill it, since it is empty after that pop.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic       load_kept;
    logic       load_shifted;
    logic       load;
    logic       clk_bank_entry;
    logic [7:0] current;
    logic [7:0] above1;
    logic [7:0] above2;
    logic       row_end;
    logic       page_end;

    assign load_kept    = push & (queue_count == 3'(entry));
    assign load_shifted = push & (queue_count == 3'(entry + 1));

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_entry)
    );

    if (entry < DEPTH - 1) begin : g_shift
      assign load = pop | load_kept;

      always_ff @(posedge clk_bank_entry) begin
        if (pop & ~load_shifted) begin
          current  <= queue_current[entry + 1];
          above1   <= queue_above1[entry + 1];
          above2   <= queue_above2[entry + 1];
          row_end  <= queue_row_end[entry + 1];
          page_end <= queue_page_end[entry + 1];
        end else begin
          current  <= staged_current;
          above1   <= staged_above1;
          above2   <= staged_above2;
          row_end  <= staged_row_end;
          page_end <= staged_page_end;
        end
      end
    end else begin : g_tail
      assign load = pop ? load_shifted : load_kept;

      always_ff @(posedge clk_bank_entry) begin
        current  <= staged_current;
        above1   <= staged_above1;
        above2   <= staged_above2;
        row_end  <= staged_row_end;
        page_end <= staged_page_end;
      end
    end

    assign queue_current[entry]  = current;
    assign queue_above1[entry]   = above1;
    assign queue_above2[entry]   = above2;
    assign queue_row_end[entry]  = row_end;
    assign queue_page_end[entry] = page_end;
  end

  // --------------------------------------------------------------------------
  // Template windows around pixel x of the head record
  // --------------------------------------------------------------------------
  // window1 holds x-2..x+2 of row y-1, window2 x-1..x+1 of row y-2 and
  // window0 x-2..x-1 of row y, bit 0 leftmost.
  logic [2:0]  column;
  logic        window_ready;
  logic [4:0]  window1;
  logic [2:0]  window2;
  logic [1:0]  window0;

  logic        head_valid;
  logic        next_valid;
  logic        need_next;
  logic        output_free;
  logic        emit;
  logic [15:0] above1_span;
  logic [15:0] above2_span;
  logic        current_bit;

  assign head_valid  = queue_count != 3'd0;
  assign next_valid  = queue_count > 3'd1;
  assign need_next   = ~queue_row_end[0] & (column >= 3'd5);
  assign output_free = ~dec_valid | dec_ready;
  assign emit        = window_ready & head_valid & (~need_next | next_valid) & output_free;
  assign pop         = emit & (column == 3'd7);
  assign queue_idle  = ~head_valid & ~dec_valid & (in_flight == 3'd0);

  // Pixels right of the row are 0
  assign above1_span = {queue_row_end[0] ? 8'd0 : queue_above1[1], queue_above1[0]};
  assign above2_span = {queue_row_end[0] ? 8'd0 : queue_above2[1], queue_above2[0]};
  assign current_bit = queue_current[0][column];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column       <= 3'd0;
      window_ready <= 1'b0;
      window1      <= 5'd0;
      window2      <= 3'd0;
      window0      <= 2'd0;
    end else if (!window_ready) begin
      // Row start: pixels left of the row are 0
      if (head_valid) begin
        column       <= 3'd0;
        window_ready <= 1'b1;
        window1      <= {queue_above1[0][2:0], 2'd0};
        window2      <= {queue_above2[0][1:0], 1'd0};
        window0      <= 2'd0;
      end
    end else if (emit) begin
      column  <= column + 3'd1;
      window1 <= {above1_span[{1'b0, column} + 4'd3], window1[4:1]};
      window2 <= {above2_span[{1'b0, column} + 4'd2], window2[2:1]};
      window0 <= {current_bit, window0[1]};
      if (column == 3'd7 && queue_row_end[0]) begin
        window_ready <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (output_free) begin
      dec_valid <= emit;
    end
  end

  // The decision fields load with emit alone, which already holds
  // output_free. output_free is high nearly all the time, while the coder
  // reads these fields only with dec_valid.
  logic clk_bank_output;

  clock_gate u_bank_gate_output (
    .clk         (clk),
    .enable      (emit),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_output)
  );

  always_ff @(posedge clk_bank_output or negedge rst_n) begin
    if (!rst_n) begin
      dec_context <= 10'd0;
      dec_bit     <= 1'b0;
      dec_last    <= 1'b0;
    end else begin
      dec_context <= {window2[0], window2[1], window2[2],
                      window1[0], window1[1], window1[2], window1[3], window1[4],
                      window0[0], window0[1]};
      dec_bit     <= current_bit;
      dec_last    <= queue_page_end[0] & (column == 3'd7);
    end
  end

endmodule
