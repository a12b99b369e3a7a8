// ============================================================================
// packetizer.sv  Output packets in 16-bit words
// ============================================================================

module packetizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,

  // Page start and status packets
  input  logic        control_valid,
  input  logic        control_status,
  input  logic [31:0] control_payload,
  output logic        control_ready,

  // Colors and page end marker
  input  logic        color_valid,
  input  logic        color_end,
  input  logic [1:0]  color_flags,
  input  logic [23:0] color_foreground,
  input  logic [23:0] color_background,
  input  logic [11:0] color_strips,
  input  logic        color_short,
  output logic        color_ready,

  // Coded mask bytes
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  output logic        byte_ready,

  // Output FIFO
  output logic        fifo_valid,
  output logic [15:0] fifo_word,
  input  logic        fifo_ready,

  output logic        page_end_written,
  output logic        busy
);

  localparam logic [7:0] HEADER_PAGE_START = 8'h25;
  localparam logic [7:0] HEADER_COLOR      = 8'h47;
  localparam logic [2:0] TYPE_MASK         = 3'd3;
  localparam logic [7:0] HEADER_PAGE_END   = 8'h83;
  localparam logic [7:0] HEADER_STATUS     = 8'hA5;

  // --------------------------------------------------------------------------
  // Coded byte queue
  // --------------------------------------------------------------------------
  logic [7:0] queue [16];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic [4:0] queue_count;
  logic       segment_last;
  logic       byte_push;
  logic [1:0] byte_pop;

  assign byte_ready = queue_count != 5'd16;
  assign byte_push  = byte_valid & byte_ready;

  for (genvar slot = 0; slot < 16; slot++) begin : g_queue
    logic       clk_bank_entry;
    logic [7:0] entry;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (byte_push & (queue_write == 4'(slot))),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_entry)
    );

    always_ff @(posedge clk_bank_entry) begin
      entry <= byte_data;
    end

    assign queue[slot] = entry;
  end

  // --------------------------------------------------------------------------
  // Control packet slot
  // --------------------------------------------------------------------------
  // A page start or status packet is taken into the slot at once and waits
  // there for the engine.
  logic        slot_valid;
  logic        slot_status;
  logic [31:0] slot_payload;
  logic        control_pending;

  assign control_pending = slot_valid | control_valid;

  // --------------------------------------------------------------------------
  // Packet engine
  // --------------------------------------------------------------------------
  // A packet is taken only while the engine is idle, so no ready signal
  // depends on the output FIFO. The choice is registered and the packet is
  // loaded in the next cycle, so the wide loads run from flops. A fixed
  // packet is loaded whole and shifted out; a mask packet takes its bytes
  // from the queue as it goes.
  logic        active;
  logic        mask_packet;
  logic        mask_header;
  logic        end_packet;
  logic [63:0] fixed_words;
  logic [63:0] fixed_source;
  logic [1:0]  fixed_left;
  logic [1:0]  fixed_index;
  logic [3:0]  mask_length;
  logic [3:0]  mask_left;

  logic        spare_valid;
  logic        emit;
  logic        segment_done;
  logic        mask_ready;
  logic [3:0]  mask_waiting;
  logic        idle;
  logic        pick_control;
  logic        pick_end;
  logic        pick_mask;
  logic        pick_color;
  logic        load_control;
  logic        load_end;
  logic        load_mask;
  logic        load_color;
  logic        load_fixed;
  logic [7:0]  byte_first;
  logic [7:0]  byte_second;

  assign emit         = active & ~spare_valid;
  assign segment_done = segment_last & (queue_count == 5'd0);
  assign mask_ready   = (queue_count >= 5'd15) | (segment_last & (queue_count != 5'd0));
  assign mask_waiting = (queue_count >= 5'd15) ? 4'd15 : queue_count[3:0];
  assign byte_first   = queue[queue_read];
  assign byte_second  = queue[queue_read + 4'd1];

  // Priority goes control, page end, mask, color. A control packet still in
  // the decoder's register counts as waiting, so nothing passes it. A page
  // end waits for the last mask packet, so it never meets a waiting mask
  // packet.
  assign idle         = ~active & ~load_control & ~load_end & ~load_mask & ~load_color;
  assign pick_control = idle & slot_valid;
  assign pick_end     = idle & ~control_pending & color_valid & color_end
                      & ((color_strips == 12'd0) | segment_done);
  assign pick_mask    = idle & ~control_pending & mask_ready;
  assign pick_color   = idle & ~control_pending & color_valid & ~color_end & ~mask_ready;
  assign load_fixed   = load_control | load_end | load_color;

  assign color_ready = load_end | load_color;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_control <= 1'b0;
      load_end     <= 1'b0;
      load_mask    <= 1'b0;
      load_color   <= 1'b0;
    end else begin
      load_control <= pick_control;
      load_end     <= pick_end;
      load_mask    <= pick_mask;
      load_color   <= pick_color;
    end
  end

  // control_ready is its own flop, the inverse of slot_valid, so that the
  // decoder does not load the slot's wide select
  logic slot_valid_next;

  assign slot_valid_next = ~load_control & (slot_valid | control_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= 1'b0;
      control_ready <= 1'b1;
    end else begin
      slot_valid    <= slot_valid_next;
      control_ready <= ~slot_valid_next;
    end
  end

  // The slot loads only when a packet enters it. The payload is read only
  // while slot_valid is high, and ~slot_valid alone would leave the gate open
  // between packets.
  logic clk_bank_slot;

  clock_gate u_bank_gate_slot (
    .clk         (clk),
    .enable      (~slot_valid & control_valid),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_slot)
  );

  always_ff @(posedge clk_bank_slot) begin
    slot_status  <= control_status;
    slot_payload <= control_payload;
  end

  always_comb begin
    byte_pop = 2'd0;
    if (emit & mask_packet) begin
      byte_pop = (mask_header | (mask_left == 4'd1)) ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write  <= 4'd0;
      queue_read   <= 4'd0;
      queue_count  <= 5'd0;
      segment_last <= 1'b0;
    end else begin
      if (byte_push) begin
        queue_write <= queue_write + 4'd1;
      end
      queue_read  <= queue_read + {2'd0, byte_pop};
      queue_count <= queue_count + {4'd0, byte_push} - {3'd0, byte_pop};
      if (byte_push & byte_last) begin
        segment_last <= 1'b1;
      end else if (load_end) begin
        segment_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      mask_packet <= 1'b0;
      mask_header <= 1'b0;
      end_packet  <= 1'b0;
      fixed_left  <= 2'd0;
      fixed_index <= 2'd0;
      mask_length <= 4'd0;
      mask_left   <= 4'd0;
    end else if (emit) begin
      if (mask_packet) begin
        if (mask_header) begin
          mask_header <= 1'b0;
          active      <= mask_left != 4'd0;
        end else begin
          mask_left <= (mask_left == 4'd1) ? 4'd0 : mask_left - 4'd2;
          active    <= mask_left > 4'd2;
        end
      end else begin
        fixed_left  <= fixed_left - 2'd1;
        fixed_index <= fixed_index + 2'd1;
        active      <= fixed_left != 2'd0;
      end
    end else if (load_fixed) begin
      active      <= 1'b1;
      mask_packet <= 1'b0;
      end_packet  <= load_end;
      fixed_index <= 2'd0;
      if (load_end) begin
        fixed_left <= 2'd1;
      end else if (load_control) begin
        fixed_left <= 2'd2;
      end else begin
        fixed_left <= 2'd3;
      end
    end else if (load_mask) begin
      active      <= 1'b1;
      mask_packet <= 1'b1;
      mask_header <= 1'b1;
      end_packet  <= 1'b0;
      mask_length <= mask_waiting;
      mask_left   <= mask_waiting - 4'd1;
    end
  end

  // Fixed packets, header word first. fixed_left counts the words after the
  // current one and fixed_index selects it, so the packet register is only
  // loaded and never shifted.
  always_comb begin
    if (slot_valid) begin
      if (slot_status) begin
        fixed_source = {HEADER_STATUS, 4'd0, slot_payload[31:28],
                        4'd0, slot_payload[27:24], slot_payload[23:16],
                        slot_payload[15:0], 16'd0};
      end else begin
        fixed_source = {HEADER_PAGE_START, 8'd0,
                        3'd0, slot_payload[24:20], slot_payload[19:12],
                        4'd0, slot_payload[11:8], slot_payload[7:0], 16'd0};
      end
    end else if (color_end) begin
      fixed_source = {HEADER_PAGE_END, 7'd0, color_short, 4'd0, color_strips, 32'd0};
    end else begin
      fixed_source = {HEADER_COLOR, 6'd0, color_flags, color_foreground, color_background};
    end
  end

  logic clk_bank_fixed;

  clock_gate u_bank_gate_fixed (
    .clk         (clk),
    .enable      (load_fixed),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_fixed)
  );

  always_ff @(posedge clk_bank_fixed) begin
    fixed_words <= fixed_source;
  end

  // --------------------------------------------------------------------------
  // Output word register
  // --------------------------------------------------------------------------
  logic [15:0] word;
  logic        word_page_end;

  always_comb begin
    if (!mask_packet) begin
      word          = fixed_words[48 - 16*fixed_index +: 16];
      word_page_end = end_packet & (fixed_left == 2'd0);
    end else if (mask_header) begin
      word          = {TYPE_MASK, 1'b0, mask_length, byte_first};
      word_page_end = 1'b0;
    end else begin
      word          = {byte_first, (mask_left == 4'd1) ? 8'd0 : byte_second};
      word_page_end = 1'b0;
    end
  end

  // The output register has a spare behind it, so emit does not wait on the
  // FIFO's ready. A word made while the output register is held goes to the
  // spare, and the engine stops until the spare is empty.
  logic        fifo_page_end;
  logic        output_free;
  logic        output_load;
  logic        spare_load;
  logic [15:0] spare_word;
  logic        spare_page_end;

  assign output_free = ~fifo_valid | fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid       <= 1'b0;
      spare_valid      <= 1'b0;
      page_end_written <= 1'b0;
    end else begin
      if (output_free) begin
        fifo_valid  <= spare_valid | emit;
        spare_valid <= 1'b0;
      end else if (emit) begin
        spare_valid <= 1'b1;
      end
      page_end_written <= fifo_valid & fifo_ready & fifo_page_end;
    end
  end

  // The word registers load only with a word, so that their gates stay
  // closed between packets, when output_free is high. A word is read only
  // while its valid flag is set.
  assign output_load = output_free & (spare_valid | emit);
  assign spare_load  = emit & ~output_free;

  logic clk_bank_output;
  logic clk_bank_spare;

  clock_gate u_bank_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_output)
  );

  always_ff @(posedge clk_bank_output or negedge rst_n) begin
    if (!rst_n) begin
      fifo_word     <= 16'd0;
      fifo_page_end <= 1'b0;
    end else begin
      fifo_word     <= spare_valid ? spare_word : word;
      fifo_page_end <= spare_valid ? spare_page_end : word_page_end;
    end
  end

  clock_gate u_bank_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_spare)
  );

  always_ff @(posedge clk_bank_spare) begin
    spare_word     <= word;
    spare_page_end <= word_page_end;
  end

  assign busy = ~idle | slot_valid | fifo_valid | spare_valid | (queue_count != 5'd0);

endmodule
