// ============================================================================
// segmenter.sv  Block buffer, luma range, classes and colors
// ============================================================================

module segmenter #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic [LANES-1:0] clk_lane,
  input  logic        clk_classifier,
  input  logic        clk_colors,
  input  logic        rst_n,
  input  logic        shift_mode,

  // Commands from the configuration decoder
  input  logic        segment_valid,
  input  logic [1:0]  segment_kind,
  input  logic [23:0] segment_data,
  input  logic [7:0]  segment_threshold,
  input  logic        segment_page_last,
  output logic        segment_ready,

  // Mask buffer
  input  logic [1:0]  half_free,
  output logic        mask_write_valid,
  output logic        mask_write_half,
  output logic [9:0]  mask_write_address,
  output logic [63:0] mask_write_data,
  output logic        mask_commit_valid,
  output logic        mask_commit_half,
  output logic [9:0]  mask_commit_width,
  output logic        mask_commit_last,

  // Colors and page end marker
  output logic        color_valid,
  output logic        color_end,
  output logic [1:0]  color_flags,
  output logic [23:0] color_foreground,
  output logic [23:0] color_background,
  output logic [11:0] color_strips,
  output logic        color_short,
  input  logic        color_ready
);

  localparam int GROUPS     = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_WAIT,
    SLOT_READY
  } slot_state_t;

  typedef enum logic [1:0] {
    ITEM_NORMAL,
    ITEM_FILLER,
    ITEM_END
  } item_t;

  typedef enum logic [1:0] {
    INPUT_IDLE,
    INPUT_ACTIVE,
    INPUT_FILLER,
    INPUT_END
  } input_state_t;

  // --------------------------------------------------------------------------
  // Slot state of both block buffers
  // --------------------------------------------------------------------------
  slot_state_t slot_state      [2];
  slot_state_t slot_state_next [2];
  item_t       slot_item       [2];
  logic        slot_strip_end  [2];
  logic        slot_page_last  [2];
  logic [1:0][7:0] slot_threshold;
  logic [1:0]      slot_flat;
  logic [1:0][7:0] slot_level;

  // --------------------------------------------------------------------------
  // Page position on the input side
  // --------------------------------------------------------------------------
  input_state_t input_state;
  logic [9:0]   width_blocks;
  logic [9:0]   last_block;
  logic [5:0]   fill_count;
  logic [9:0]   block_index;
  logic [11:0]  strips_received;
  logic         short_page;
  logic         fill_slot;

  logic         block_last;
  logic         slot_open;
  logic         slot_empty;
  logic         fill_slot_next;
  logic         take_pixel;
  logic         take_open;
  logic         take_close;
  logic         place_filler;
  logic         place_end;
  logic         block_advance;
  logic         strip_continues;
  logic         clk_bank_width;
  logic         clk_bank_block;
  logic         clk_bank_strips;

  // --------------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------------
  // Commands pass through the command register, and one that arrives while
  // that register is kept waits in the spare register.
  logic         command_valid;
  logic [1:0]   command_kind;
  logic [23:0]  command_data;
  logic [7:0]   command_threshold;
  logic         command_page_last;
  logic         command_ready;
  logic         command_free;

  logic         spare_valid;
  logic [1:0]   spare_kind;
  logic [23:0]  spare_data;
  logic [7:0]   spare_threshold;
  logic         spare_page_last;

  logic         spare_valid_next;
  logic         command_load;
  logic         spare_load;
  logic         clk_bank_command;
  logic         clk_bank_spare;

  assign command_free     = ~command_valid | command_ready;
  assign spare_valid_next = ~command_free & (spare_valid | segment_valid);

  // Each register loads only the words that it will hold as valid. A free
  // command register takes every edge and the spare every edge while it is
  // empty, so their plain enables would keep both gates open.
  assign command_load = command_free & (spare_valid | segment_valid);
  assign spare_load   = spare_valid_next & ~spare_valid;

  // segment_ready is its own flop, the inverse of spare_valid, so that the
  // decoder does not load the spare's wide select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      spare_valid   <= 1'b0;
      segment_ready <= 1'b1;
    end else begin
      if (command_free) begin
        command_valid <= spare_valid | segment_valid;
      end
      spare_valid   <= spare_valid_next;
      segment_ready <= ~spare_valid_next;
    end
  end

  clock_gate u_bank_gate_command (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_command)
  );

  clock_gate u_bank_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_spare)
  );

  always_ff @(posedge clk_bank_command) begin
    command_kind      <= spare_valid ? spare_kind : segment_kind;
    command_data      <= spare_valid ? spare_data : segment_data;
    command_threshold <= spare_valid ? spare_threshold : segment_threshold;
    command_page_last <= spare_valid ? spare_page_last : segment_page_last;
  end

  always_ff @(posedge clk_bank_spare) begin
    spare_kind      <= segment_kind;
    spare_data      <= segment_data;
    spare_threshold <= segment_threshold;
    spare_page_last <= segment_page_last;
  end

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------
  assign block_last = block_index == last_block;

  assign command_ready = (input_state == INPUT_IDLE)
                       | ((input_state == INPUT_ACTIVE) & ((command_kind != KIND_PIXEL) | slot_open));

  assign take_open    = command_valid & (input_state == INPUT_IDLE) & (command_kind == KIND_OPEN);
  assign take_pixel   = command_valid & (input_state == INPUT_ACTIVE) & (command_kind == KIND_PIXEL) & slot_open;
  assign take_close   = command_valid & (input_state == INPUT_ACTIVE) & (command_kind == KIND_CLOSE);
  assign place_filler = (input_state == INPUT_FILLER) & slot_empty;
  assign place_end    = (input_state == INPUT_END) & slot_empty;

  assign block_advance  = (take_pixel & (fill_count == 6'd63)) | place_filler;
  assign fill_slot_next = fill_slot ^ (block_advance | place_end);

  // The first pixel of a later strip tells that the strip before it was not
  // the page's last, so that strip can be handed to the coder.
  assign strip_continues = take_pixel & (fill_count == 6'd0) & (block_index == 10'd0) & (strips_received != 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_state <= INPUT_IDLE;
      fill_count  <= 6'd0;
      short_page  <= 1'b0;
      fill_slot   <= 1'b0;
    end else begin
      if (take_open) begin
        input_state <= INPUT_ACTIVE;
        fill_count  <= 6'd0;
        short_page  <= 1'b0;
      end

      fill_slot <= fill_slot_next;

      if (take_pixel) begin
        fill_count <= fill_count + 6'd1;
        if ((fill_count == 6'd63) & command_page_last) begin
          input_state <= INPUT_END;
        end
      end

      // An early close drops the incomplete block and fills out a started strip
      if (take_close) begin
        short_page  <= 1'b1;
        fill_count  <= 6'd0;
        if ((block_index != 10'd0) | (fill_count != 6'd0)) begin
          input_state <= INPUT_FILLER;
        end else begin
          input_state <= INPUT_END;
        end
      end

      if (place_filler & block_last) begin
        input_state <= INPUT_END;
      end

      if (place_end) begin
        input_state <= INPUT_IDLE;
      end
    end
  end

  // Page width, block and strip counts
  clock_gate u_bank_gate_width (
    .clk         (clk),
    .enable      (take_open),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_width)
  );

  clock_gate u_bank_gate_block (
    .clk         (clk),
    .enable      (take_open | block_advance),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_block)
  );

  clock_gate u_bank_gate_strips (
    .clk         (clk),
    .enable      (take_open | (block_advance & block_last)),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_strips)
  );

  always_ff @(posedge clk_bank_width or negedge rst_n) begin
    if (!rst_n) begin
      width_blocks <= 10'd0;
      last_block   <= 10'd0;
    end else begin
      width_blocks <= command_data[9:0];
      last_block   <= command_data[9:0] - 10'd1;
    end
  end

  always_ff @(posedge clk_bank_block or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= 10'd0;
    end else begin
      block_index <= (take_open | block_last) ? 10'd0 : block_index + 10'd1;
    end
  end

  always_ff @(posedge clk_bank_strips or negedge rst_n) begin
    if (!rst_n) begin
      strips_received <= 12'd0;
    end else begin
      strips_received <= take_open ? 12'd0 : strips_received + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write, one cycle after the pixel is taken
  // --------------------------------------------------------------------------
  logic        write_valid;
  logic        write_slot;
  logic [23:0] write_pixel;
  logic        write_first;
  logic        write_last;
  logic        clk_bank_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_pixel;
    end
  end

  clock_gate u_bank_gate_write (
    .clk         (clk),
    .enable      (take_pixel),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_write)
  );

  always_ff @(posedge clk_bank_write) begin
    write_slot  <= fill_slot;
    write_pixel <= command_data;
    write_first <= fill_count == 6'd0;
    write_last  <= fill_count == 6'd63;
  end

  // --------------------------------------------------------------------------
  // Luma range of the filling block
  // --------------------------------------------------------------------------
  logic [15:0] input_sum;
  logic [15:0] input_carry;

  segmenter_luma u_input_luma (
    .pixel (write_pixel),
    .sum   (input_sum),
    .carry (input_carry)
  );

  logic        range_a_valid;
  logic        range_a_first;
  logic        range_a_last;
  logic        range_a_slot;
  logic [15:0] range_a_sum;
  logic [15:0] range_a_carry;

  logic        range_b_valid;
  logic        range_b_first;
  logic        range_b_last;
  logic        range_b_slot;
  logic [15:0] range_b_luma;

  logic        range_c_done;
  logic        range_c_slot;
  logic [7:0]  range_minimum;
  logic [7:0]  range_maximum;
  logic        clk_bank_minimum;
  logic        clk_bank_maximum;

  logic        range_d_done;
  logic        range_d_slot;
  logic [7:0]  range_d_spread;
  logic [8:0]  range_d_middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_a_valid <= 1'b0;
      range_b_valid <= 1'b0;
      range_c_done  <= 1'b0;
      range_d_done  <= 1'b0;
    end else begin
      range_a_valid <= write_valid;
      range_b_valid <= range_a_valid;
      range_c_done  <= range_b_valid & range_b_last;
      range_d_done  <= range_c_done;
    end
  end

  always_ff @(posedge clk) begin
    range_a_first <= write_first;
    range_a_last  <= write_last;
    range_a_slot  <= write_slot;
    range_a_sum   <= input_sum;
    range_a_carry <= input_carry;

    range_b_first <= range_a_first;
    range_b_last  <= range_a_last;
    range_b_slot  <= range_a_slot;
    range_b_luma  <= range_a_sum + range_a_carry;

    if (range_b_valid) begin
      range_c_slot <= range_b_slot;
    end

    range_d_slot   <= range_c_slot;
    range_d_spread <= range_maximum - range_minimum;
    range_d_middle <= {1'b0, range_minimum} + {1'b0, range_maximum} + 9'd1;
  end

  // Each limit is clocked only when the new luma replaces it
  clock_gate u_bank_gate_minimum (
    .clk         (clk),
    .enable      (range_b_valid & (range_b_first | (range_b_luma[15:8] < range_minimum))),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_minimum)
  );

  clock_gate u_bank_gate_maximum (
    .clk         (clk),
    .enable      (range_b_valid & (range_b_first | (range_b_luma[15:8] > range_maximum))),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_maximum)
  );

  always_ff @(posedge clk_bank_minimum) begin
    range_minimum <= range_b_luma[15:8];
  end

  always_ff @(posedge clk_bank_maximum) begin
    range_maximum <= range_b_luma[15:8];
  end

  // --------------------------------------------------------------------------
  // Dispatch of one group of LANES pixels per cycle
  // --------------------------------------------------------------------------
  logic                  drain_slot;
  logic                  dispatch_active;
  logic                  dispatch_slot;
  logic [GROUP_BITS-1:0] dispatch_group;
  logic                  dispatch_filler;
  logic                  dispatch_flat;
  logic [7:0]            dispatch_level;
  logic [9:0]            next_block;
  logic [9:0]            next_block_following;
  logic                  next_block_first;
  logic                  next_half;
  logic [1:0]            in_flight;
  logic                  drain_slot_next;

  logic                  dispatch_last_group;
  logic                  head_ready;
  logic                  start_ready;
  logic                  start_block;
  logic                  start_end;
  logic                  color_taken;
  logic                  clk_bank_dispatch;
  logic                  clk_bank_tail;

  // Block record from dispatch to the end of the classifier
  logic [9:0]            dispatch_address;
  logic                  dispatch_half;
  logic                  dispatch_strip_end;
  logic                  dispatch_page_last;
  logic [9:0]            tail_address;
  logic                  tail_half;
  logic                  tail_strip_end;
  logic                  tail_page_last;
  logic                  tail_filler;
  logic                  tail_flat;

  // At most two blocks between dispatch and the packetizer, so the dividers and
  // the color register are always free when a block's sums arrive. The start
  // is registered, because it loads most of the dispatch registers; a block
  // then starts one cycle after its conditions hold, and none of them can
  // turn false in between.
  assign start_ready = ~start_block & head_ready & (slot_item[drain_slot] != ITEM_END)
                     & (~dispatch_active | dispatch_last_group)
                     & (in_flight < 2'd2)
                     & (~next_block_first | half_free[next_half]);

  assign start_end   = head_ready & (slot_item[drain_slot] == ITEM_END)
                     & ~dispatch_active & (in_flight == 2'd0);

  assign color_taken     = color_valid & color_ready & ~color_end;
  assign drain_slot_next = drain_slot ^ (start_block | start_end);

  // The last group, the first block of a strip and a ready head slot are
  // kept in flops, since they gate the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_block          <= 1'b0;
      drain_slot           <= 1'b0;
      dispatch_active      <= 1'b0;
      dispatch_group       <= '0;
      dispatch_last_group  <= 1'b0;
      next_block_following <= 10'd1;
      next_half            <= 1'b0;
      in_flight            <= 2'd0;
    end else begin
      start_block <= start_ready;

      if (start_block) begin
        dispatch_active     <= 1'b1;
        dispatch_group      <= '0;
        dispatch_last_group <= 1'b0;
        if (slot_strip_end[drain_slot]) begin
          next_half <= ~next_half;
        end
      end else if (dispatch_last_group) begin
        dispatch_active     <= 1'b0;
        dispatch_last_group <= 1'b0;
      end else if (dispatch_active) begin
        dispatch_group      <= dispatch_group + 1'b1;
        dispatch_last_group <= dispatch_group == GROUP_BITS'(GROUPS - 2);
      end

      drain_slot <= drain_slot_next;

      // Blocks start at least GROUPS cycles apart, so the registered
      // increment is always up to date at a start.
      next_block_following <= next_block + 10'd1;

      in_flight <= in_flight + {1'b0, start_block} - {1'b0, color_taken};
    end
  end

  // Block record and next block address
  clock_gate u_bank_gate_dispatch (
    .clk         (clk),
    .enable      (start_block),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_dispatch)
  );

  clock_gate u_bank_gate_tail (
    .clk         (clk),
    .enable      (dispatch_last_group),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_tail)
  );

  always_ff @(posedge clk_bank_dispatch or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_slot    <= 1'b0;
      next_block       <= 10'd0;
      next_block_first <= 1'b1;
    end else begin
      dispatch_slot    <= drain_slot;
      next_block       <= slot_strip_end[drain_slot] ? 10'd0 : next_block_following;
      next_block_first <= slot_strip_end[drain_slot];
    end
  end

  always_ff @(posedge clk_bank_dispatch) begin
    dispatch_filler    <= slot_item[drain_slot] == ITEM_FILLER;
    dispatch_flat      <= slot_flat[drain_slot];
    dispatch_level     <= slot_level[drain_slot];
    dispatch_address   <= next_block;
    dispatch_half      <= next_half;
    dispatch_strip_end <= slot_strip_end[drain_slot];
    dispatch_page_last <= slot_page_last[drain_slot];
  end

  always_ff @(posedge clk_bank_tail) begin
    tail_address   <= dispatch_address;
    tail_half      <= dispatch_half;
    tail_strip_end <= dispatch_strip_end;
    tail_page_last <= dispatch_page_last;
    tail_filler    <= dispatch_filler;
    tail_flat      <= dispatch_flat | dispatch_filler;
  end

  // --------------------------------------------------------------------------
  // Slot bookkeeping
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic clk_bank_threshold;
    logic clk_bank_level;

    always_comb begin
      slot_state_next[slot] = slot_state[slot];
      if (take_pixel && fill_slot == slot[0]) begin
        slot_state_next[slot] = (fill_count == 6'd63) ? SLOT_WAIT : SLOT_FILLING;
      end
      if (take_close && fill_slot == slot[0] && slot_state[slot] == SLOT_FILLING) begin
        slot_state_next[slot] = SLOT_EMPTY;
      end
      if ((place_filler || place_end) && fill_slot == slot[0]) begin
        slot_state_next[slot] = SLOT_READY;
      end
      if (range_d_done && range_d_slot == slot[0]) begin
        slot_state_next[slot] = SLOT_READY;
      end
      if ((dispatch_last_group && dispatch_slot == slot[0]) || (start_end && drain_slot == slot[0])) begin
        slot_state_next[slot] = SLOT_EMPTY;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[slot]     <= SLOT_EMPTY;
        slot_item[slot]      <= ITEM_NORMAL;
        slot_strip_end[slot] <= 1'b0;
        slot_page_last[slot] <= 1'b0;
      end else begin
        slot_state[slot] <= slot_state_next[slot];
        if (take_pixel && fill_slot == slot[0] && fill_count == 6'd63) begin
          slot_item[slot]      <= ITEM_NORMAL;
          slot_strip_end[slot] <= block_last;
          slot_page_last[slot] <= command_page_last;
        end
        if (place_filler && fill_slot == slot[0]) begin
          slot_item[slot]      <= ITEM_FILLER;
          slot_strip_end[slot] <= block_last;
          slot_page_last[slot] <= block_last;
        end
        if (place_end && fill_slot == slot[0]) begin
          slot_item[slot] <= ITEM_END;
        end
      end
    end

    // Threshold at the first pixel, flat flag and level at the range
    clock_gate u_bank_gate_threshold (
      .clk         (clk),
      .enable      (take_pixel & (fill_slot == slot[0]) & (fill_count == 6'd0)),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_threshold)
    );

    clock_gate u_bank_gate_level (
      .clk         (clk),
      .enable      (range_d_done & (range_d_slot == slot[0])),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_level)
    );

    always_ff @(posedge clk_bank_threshold) begin
      slot_threshold[slot] <= command_threshold;
    end

    always_ff @(posedge clk_bank_level) begin
      slot_flat[slot]  <= range_d_spread < slot_threshold[slot];
      slot_level[slot] <= range_d_middle[8:1];
    end
  end

  // The state of the slot being filled, and whether the slot to drain is
  // ready, are kept in flops, so neither side waits on the slot select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open  <= 1'b1;
      slot_empty <= 1'b1;
      head_ready <= 1'b0;
    end else begin
      slot_open  <= (slot_state_next[fill_slot_next] == SLOT_EMPTY) | (slot_state_next[fill_slot_next] == SLOT_FILLING);
      slot_empty <= slot_state_next[fill_slot_next] == SLOT_EMPTY;
      head_ready <= slot_state_next[drain_slot_next] == SLOT_READY;
    end
  end

  // --------------------------------------------------------------------------
  // Block buffer rows
  // --------------------------------------------------------------------------
  // A fill shifts the pixel into chain (index mod LANES) of its slot; a drain
  // shifts every chain of the slot, and the lanes read the heads in row 0.
  logic [2*LANES-1:0]    buffer_shift_next;
  logic [2*LANES-1:0]    buffer_shift;
  logic [2*LANES*24-1:0] chain_link [9];
  logic [LANES*24-1:0]   group_pixels;

  // The shift enables are registered, from the next state of the write and
  // dispatch registers, because each one fans out to a whole chain.
  for (genvar slot = 0; slot < 2; slot++) begin : g_shift_slot
    logic drain_next;

    assign drain_next = start_block ? ((slot_item[drain_slot] != ITEM_FILLER) & (drain_slot == slot[0]))
                                    : (dispatch_active & ~dispatch_last_group & ~dispatch_filler & (dispatch_slot == slot[0]));

    for (genvar chain = 0; chain < LANES; chain++) begin : g_shift_chain
      assign buffer_shift_next[slot*LANES + chain] = (take_pixel & (fill_slot == slot[0]) & ((32'(fill_count) % LANES) == chain))
                                                   | drain_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_shift <= '0;
    end else begin
      buffer_shift <= buffer_shift_next;
    end
  end

  assign chain_link[8] = {2*LANES{write_pixel}};

  for (genvar row = 0; row < 8; row++) begin : g_row
    segmenter_buffer_row #(
      .LANES (LANES)
    ) u_row (
      .clk_lane   (clk_lane),
      .shift_mode (shift_mode),
      .shift      (buffer_shift),
      .shift_in   (chain_link[row + 1]),
      .shift_out  (chain_link[row])
    );
  end

  assign group_pixels = dispatch_slot ? chain_link[0][LANES*24 +: LANES*24] : chain_link[0][0 +: LANES*24];

  // --------------------------------------------------------------------------
  // Classifier
  // --------------------------------------------------------------------------
  logic        mask_done;
  logic [63:0] mask_word;
  logic        sums_done;
  logic [41:0] foreground_sum;
  logic [41:0] background_sum;
  logic [6:0]  foreground_count;

  segmenter_classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk              (clk_classifier),
    .rst_n            (rst_n),
    .shift_mode       (shift_mode),
    .group_valid      (dispatch_active),
    .group_first      (dispatch_group == '0),
    .group_last       (dispatch_last_group),
    .group_flat       (dispatch_flat),
    .group_filler     (dispatch_filler),
    .group_level      (dispatch_level),
    .group_pixels     (group_pixels),
    .mask_done        (mask_done),
    .mask_word        (mask_word),
    .sums_done        (sums_done),
    .foreground_sum   (foreground_sum),
    .background_sum   (background_sum),
    .foreground_count (foreground_count)
  );

  assign mask_write_valid   = mask_done;
  assign mask_write_half    = tail_half;
  assign mask_write_address = tail_address;
  assign mask_write_data    = mask_word;

  // --------------------------------------------------------------------------
  // Strip hand-over to the mask buffer
  // --------------------------------------------------------------------------
  // A finished strip waits until the stream shows whether it ends the page:
  // a page-last block, the first pixel of the next strip, or the page end
  // marker.
  logic       commit_pending;
  logic       pending_half;
  logic       pending_last;
  logic [1:0] continue_count;
  logic       commit_fire;
  logic       commit_continue;

  assign commit_continue = ~pending_last & (continue_count != 2'd0);
  assign commit_fire     = commit_pending & (pending_last | commit_continue | start_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending    <= 1'b0;
      pending_half      <= 1'b0;
      pending_last      <= 1'b0;
      continue_count    <= 2'd0;
      mask_commit_valid <= 1'b0;
      mask_commit_half  <= 1'b0;
      mask_commit_width <= 10'd0;
      mask_commit_last  <= 1'b0;
    end else begin
      if (mask_done & tail_strip_end) begin
        commit_pending <= 1'b1;
        pending_half   <= tail_half;
        pending_last   <= tail_page_last;
      end else if (commit_fire) begin
        commit_pending <= 1'b0;
      end

      if (take_open) begin
        continue_count <= 2'd0;
      end else begin
        continue_count <= continue_count + {1'b0, strip_continues} - {1'b0, commit_fire & commit_continue};
      end

      mask_commit_valid <= commit_fire;
      mask_commit_half  <= pending_half;
      mask_commit_width <= width_blocks;
      mask_commit_last  <= pending_last | ~commit_continue;
    end
  end

  // --------------------------------------------------------------------------
  // Colors
  // --------------------------------------------------------------------------
  segmenter_colors u_colors (
    .clk              (clk_colors),
    .rst_n            (rst_n),
    .shift_mode       (shift_mode),
    .sums_done        (sums_done),
    .foreground_sum   (foreground_sum),
    .background_sum   (background_sum),
    .foreground_count (foreground_count),
    .block_flat       (tail_flat),
    .block_filler     (tail_filler),
    .end_load         (start_end),
    .end_strips       (strips_received),
    .end_short        (short_page),
    .color_valid      (color_valid),
    .color_end        (color_end),
    .color_flags      (color_flags),
    .color_foreground (color_foreground),
    .color_background (color_background),
    .color_strips     (color_strips),
    .color_short      (color_short),
    .color_ready      (color_ready)
  );

endmodule
