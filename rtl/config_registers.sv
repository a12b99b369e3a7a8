// ============================================================================
// config_registers.sv  Word decoder, page control, status and interrupt
// ============================================================================

module config_registers (
  input  logic        clk,
  input  logic        clk_segment,   // segmenter's gated clock
  input  logic        clk_packet,    // packetizer's gated clock
  input  logic        rst_n,
  input  logic        shift_mode,

  // Input FIFO head
  input  logic        fifo_valid,
  input  logic [24:0] fifo_word,
  output logic        fifo_ready,

  // Commands to the segmenter
  output logic        segment_valid,
  output logic [1:0]  segment_kind,
  output logic [23:0] segment_data,
  output logic [7:0]  segment_threshold,
  output logic        segment_page_last,
  input  logic        segment_ready,

  // Page start and status packets
  output logic        control_valid,
  output logic        control_status,
  output logic [31:0] control_payload,
  input  logic        control_ready,
  input  logic        page_end_written,

  // Clock gating
  input  logic        core_busy,
  output logic        clock_request,

  output logic        irq
);

  localparam logic [3:0] OP_LINE_WIDTH     = 4'd1;
  localparam logic [3:0] OP_STRIP_COUNT    = 4'd2;
  localparam logic [3:0] OP_FLAT_THRESHOLD = 4'd3;
  localparam logic [3:0] OP_PAGE_START     = 4'd4;
  localparam logic [3:0] OP_PAGE_END       = 4'd5;
  localparam logic [3:0] OP_IRQ_ENABLE     = 4'd6;
  localparam logic [3:0] OP_STATUS_CLEAR   = 4'd7;
  localparam logic [3:0] OP_STATUS_READ    = 4'd8;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [12:0] line_width;
  logic [11:0] strip_count;
  logic [7:0]  flat_threshold;
  logic [3:0]  irq_enable;
  logic [3:0]  status;
  logic [11:0] dropped_low;
  logic [11:0] dropped_high;
  logic        dropped_carry;
  logic [11:0] dropped_upper;
  logic        dropped_full;
  logic        dropped_wrap;

  logic        page_open;
  logic        page_unfinished;
  logic [15:0] strip_pixels;
  logic [15:0] pixels_left;
  logic [11:0] strips_left;

  logic [2:0]  awake_delay;
  logic        awake;

  // --------------------------------------------------------------------------
  // Head word buffer
  // --------------------------------------------------------------------------
  // Three entries used in turn: FIFO words are written at write_pick and the
  // decoder works on the entry at read_pick. A word is decoded as it is
  // written, so the actions below start from flops, and taking a word only
  // clears its valid bit and moves read_pick.
  typedef struct packed {
    logic pixel;
    logic line_width;
    logic strip_count;
    logic flat_threshold;
    logic page_start;
    logic page_end;
    logic irq_enable;
    logic status_clear;
    logic status_read;
    logic other;
    logic width_valid;
    logic count_valid;
  } word_kind_t;

  function automatic word_kind_t decode_word(input logic [24:0] word);
    word_kind_t kind;
    logic [3:0] operation;
    operation           = word[23:20];
    kind.pixel          = ~word[24];
    kind.line_width     = word[24] & (operation == OP_LINE_WIDTH);
    kind.strip_count    = word[24] & (operation == OP_STRIP_COUNT);
    kind.flat_threshold = word[24] & (operation == OP_FLAT_THRESHOLD);
    kind.page_start     = word[24] & (operation == OP_PAGE_START);
    kind.page_end       = word[24] & (operation == OP_PAGE_END);
    kind.irq_enable     = word[24] & (operation == OP_IRQ_ENABLE);
    kind.status_clear   = word[24] & (operation == OP_STATUS_CLEAR);
    kind.status_read    = word[24] & (operation == OP_STATUS_READ);
    kind.other          = word[24] & ((operation == 4'd0) | (operation > OP_STATUS_READ));
    kind.width_valid    = (word[12:0] >= 13'd8) & (word[12:0] <= 13'd5120) & (word[2:0] == 3'd0);
    kind.count_valid    = word[11:0] != 12'd0;
    return kind;
  endfunction

  logic [2:0]  entry_valid;
  logic [2:0]  entry_valid_next;
  logic [2:0][24:0] entry_word;
  word_kind_t [2:0] entry_kind;
  logic [2:0]  write_pick;
  logic [2:0]  read_pick;
  logic        fifo_take;
  logic        consume;

  logic        head_valid;
  logic [24:0] head_word;
  word_kind_t  head_kind;

  // The two kind bits that steer wide data muxes are selected again with the
  // word, so that their fanout stays off the action logic
  logic        data_page_start;
  logic        data_status_read;

  // Copy of read_pick for the kind and valid select, which starts the
  // action logic, so that the word select does not load it. It is held
  // inverted because synthesis merges identical registers.
  logic [2:0]  read_pick_inverted;

  assign fifo_take = fifo_valid & fifo_ready;

  always_comb begin
    head_valid       = 1'b0;
    head_word        = '0;
    head_kind        = '0;
    data_page_start  = 1'b0;
    data_status_read = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      head_valid       = head_valid | (entry_valid[entry] & ~read_pick_inverted[entry]);
      head_word        = head_word | ({25{read_pick[entry]}} & entry_word[entry]);
      head_kind        = head_kind | ({$bits(word_kind_t){~read_pick_inverted[entry]}} & entry_kind[entry]);
      data_page_start  = data_page_start | (read_pick[entry] & entry_kind[entry].page_start);
      data_status_read = data_status_read | (read_pick[entry] & entry_kind[entry].status_read);
    end
  end

  assign entry_valid_next = (entry_valid & ~({3{consume}} & read_pick)) | ({3{fifo_take}} & write_pick);

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic clk_bank_entry;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (fifo_take & write_pick[entry]),
      .test_enable (shift_mode),
      .gated_clk   (clk_bank_entry)
    );

    always_ff @(posedge clk_bank_entry) begin
      entry_word[entry] <= fifo_word;
      entry_kind[entry] <= decode_word(fifo_word);
    end
  end

  // fifo_ready leaves out the word taken in this cycle, so it never waits on
  // the decoder; with three entries that still takes one word every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid        <= 3'b000;
      write_pick         <= 3'b001;
      read_pick          <= 3'b001;
      read_pick_inverted <= 3'b110;
      fifo_ready         <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      fifo_ready  <= ~&(entry_valid | ({3{fifo_take}} & write_pick));
      if (fifo_take) begin
        write_pick <= {write_pick[1:0], write_pick[2]};
      end
      if (consume) begin
        read_pick          <= {read_pick[1:0], read_pick[2]};
        read_pick_inverted <= {read_pick_inverted[1:0], read_pick_inverted[2]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head word decode
  // --------------------------------------------------------------------------
  logic head_pixel;
  logic is_line_width;
  logic is_strip_count;
  logic is_flat_threshold;
  logic is_page_start;
  logic is_page_end;
  logic is_irq_enable;
  logic is_status_clear;
  logic is_status_read;
  logic is_other;
  logic width_valid;
  logic count_valid;

  assign head_pixel        = head_valid & head_kind.pixel;
  assign is_line_width     = head_valid & head_kind.line_width;
  assign is_strip_count    = head_valid & head_kind.strip_count;
  assign is_flat_threshold = head_valid & head_kind.flat_threshold;
  assign is_page_start     = head_valid & head_kind.page_start;
  assign is_page_end       = head_valid & head_kind.page_end;
  assign is_irq_enable     = head_valid & head_kind.irq_enable;
  assign is_status_clear   = head_valid & head_kind.status_clear;
  assign is_status_read    = head_valid & head_kind.status_read;
  assign is_other          = head_valid & head_kind.other;
  assign width_valid       = head_kind.width_valid;
  assign count_valid       = head_kind.count_valid;

  // --------------------------------------------------------------------------
  // Actions on the head word
  // --------------------------------------------------------------------------
  logic segment_free;
  logic control_free;
  logic close_trigger;
  logic close_now;
  logic take_pixel;
  logic drop_pixel;
  logic strip_done;
  logic page_last_pixel;
  logic open_now;
  logic status_now;
  logic setting_now;
  logic page_end_now;
  logic setting_error;

  assign segment_free = ~segment_valid | segment_ready;
  assign control_free = ~control_valid | control_ready;

  // A page setup word or PAGE_END closes an open page; setup words then wait
  assign close_trigger = is_line_width | is_strip_count | is_page_start | is_page_end;
  assign close_now     = page_open & close_trigger & segment_free;

  assign take_pixel      = head_pixel & page_open & segment_free;
  assign drop_pixel      = head_pixel & ~page_open;
  assign strip_done      = pixels_left == 16'd1;
  assign page_last_pixel = strip_done & (strips_left == 12'd1);

  // Page start and a status read outside a page need the gated clocks running
  assign open_now     = is_page_start & ~page_unfinished & awake & segment_free & control_free;
  assign status_now   = is_status_read & control_free & (page_open | (~page_unfinished & awake));
  assign setting_now  = (is_line_width | is_strip_count) & ~page_unfinished;
  assign page_end_now = is_page_end & (~page_open | segment_free);

  assign setting_error = setting_now & (is_line_width ? ~width_valid : ~count_valid);

  assign consume = take_pixel | drop_pixel | open_now | status_now | setting_now | page_end_now
                 | is_flat_threshold | is_irq_enable | is_status_clear | is_other;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // Every gate of a bank with an asynchronous reset is also open while
  // rst_n is low. A reset that is low from time zero has no falling edge,
  // so simulation applies it only at a clock edge.
  logic clk_bank_line_width;
  logic clk_bank_strip_count;
  logic clk_bank_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else if (is_irq_enable) begin
      irq_enable <= head_word[3:0];
    end
  end

  clock_gate u_bank_gate_line_width (
    .clk         (clk),
    .enable      (~rst_n | (setting_now & is_line_width & width_valid)),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_line_width)
  );

  always_ff @(posedge clk_bank_line_width or negedge rst_n) begin
    if (!rst_n) begin
      line_width <= 13'd5120;
    end else begin
      line_width <= head_word[12:0];
    end
  end

  clock_gate u_bank_gate_strip_count (
    .clk         (clk),
    .enable      (~rst_n | (setting_now & is_strip_count & count_valid)),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_strip_count)
  );

  always_ff @(posedge clk_bank_strip_count or negedge rst_n) begin
    if (!rst_n) begin
      strip_count <= 12'd877;
    end else begin
      strip_count <= head_word[11:0];
    end
  end

  clock_gate u_bank_gate_threshold (
    .clk         (clk),
    .enable      (~rst_n | is_flat_threshold),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_threshold)
  );

  always_ff @(posedge clk_bank_threshold or negedge rst_n) begin
    if (!rst_n) begin
      flat_threshold <= 8'd32;
    end else begin
      flat_threshold <= head_word[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Page state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_open       <= 1'b0;
      page_unfinished <= 1'b0;
    end else begin
      if (open_now) begin
        page_open       <= 1'b1;
        page_unfinished <= 1'b1;
      end else if (close_now) begin
        page_open <= 1'b0;
      end else if (take_pixel && page_last_pixel) begin
        page_open <= 1'b0;
      end
      if (page_end_written) begin
        page_unfinished <= 1'b0;
      end
    end
  end

  // The page counters and the segmenter and control packet registers run on
  // the gated clocks of their consumers. They change only after awake or
  // while an open page holds the clock request, so no change is lost while
  // the gates are closed.
  logic clk_bank_strip_pixels;
  logic clk_bank_pixels_left;
  logic clk_bank_strips_left;

  clock_gate u_bank_gate_strip_pixels (
    .clk         (clk_segment),
    .enable      (~rst_n | open_now),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_strip_pixels)
  );

  always_ff @(posedge clk_bank_strip_pixels or negedge rst_n) begin
    if (!rst_n) begin
      strip_pixels <= 16'd0;
    end else begin
      strip_pixels <= {line_width, 3'd0};
    end
  end

  clock_gate u_bank_gate_pixels_left (
    .clk         (clk_segment),
    .enable      (~rst_n | open_now | take_pixel),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_pixels_left)
  );

  always_ff @(posedge clk_bank_pixels_left or negedge rst_n) begin
    if (!rst_n) begin
      pixels_left <= 16'd0;
    end else if (open_now) begin
      pixels_left <= {line_width, 3'd0};
    end else if (strip_done) begin
      pixels_left <= strip_pixels;
    end else begin
      pixels_left <= pixels_left - 16'd1;
    end
  end

  clock_gate u_bank_gate_strips_left (
    .clk         (clk_segment),
    .enable      (~rst_n | open_now | (take_pixel & strip_done)),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_strips_left)
  );

  always_ff @(posedge clk_bank_strips_left or negedge rst_n) begin
    if (!rst_n) begin
      strips_left <= 12'd0;
    end else if (open_now) begin
      strips_left <= strip_count;
    end else begin
      strips_left <= strips_left - 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Segmenter command register
  // --------------------------------------------------------------------------
  // Kind, data and payload are selected by the decoded head word, not by the
  // late actions: they only matter with the valid bit, and each action comes
  // from one kind of word.
  always_ff @(posedge clk_segment or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else if (segment_free) begin
      segment_valid <= take_pixel | open_now | close_now;
    end
  end

  // The command fields load only while a head word waits, which covers every
  // edge that sets segment_valid. Outside those edges they hold a stale word
  // that no one reads without the valid bit.
  logic clk_bank_segment;

  clock_gate u_bank_gate_segment (
    .clk         (clk_segment),
    .enable      (~rst_n | (segment_free & head_valid)),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_segment)
  );

  always_ff @(posedge clk_bank_segment or negedge rst_n) begin
    if (!rst_n) begin
      segment_kind      <= KIND_PIXEL;
      segment_page_last <= 1'b0;
    end else begin
      segment_kind      <= head_pixel ? KIND_PIXEL : (page_open ? KIND_CLOSE : KIND_OPEN);
      segment_page_last <= page_last_pixel;
    end
  end

  always_ff @(posedge clk_bank_segment) begin
    segment_data      <= data_page_start ? {14'd0, line_width[12:3]} : head_word[23:0];
    segment_threshold <= flat_threshold;
  end

  // --------------------------------------------------------------------------
  // Control packet register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_packet or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
    end else if (control_free) begin
      control_valid <= open_now | status_now;
    end
  end

  // Status and payload load only at a page start or status read word, the
  // two words that can set control_valid.
  logic clk_bank_control;

  clock_gate u_bank_gate_control (
    .clk         (clk_packet),
    .enable      (~rst_n | (control_free & (is_page_start | is_status_read))),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_control)
  );

  always_ff @(posedge clk_bank_control or negedge rst_n) begin
    if (!rst_n) begin
      control_status  <= 1'b0;
      control_payload <= 32'd0;
    end else begin
      control_status  <= data_status_read;
      control_payload <= data_status_read ? {status, irq_enable, dropped_upper, dropped_low} : {7'd0, line_width, strip_count};
    end
  end

  // --------------------------------------------------------------------------
  // Status, dropped count and interrupt
  // --------------------------------------------------------------------------
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {setting_error, drop_pixel, close_now, page_end_written};
  assign status_clear = is_status_clear ? head_word[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq    <= |(status & irq_enable);
    end
  end

  // The carry out of the low half is registered and added to the high half
  // one cycle later. dropped_upper includes a carry still in flight, so a
  // status snapshot in the cycle after a drop reads the exact count.
  assign dropped_full  = (dropped_high == 12'hFFF) & (dropped_low == 12'hFFF);
  assign dropped_wrap  = dropped_low == 12'hFFF;
  assign dropped_upper = dropped_high + {11'd0, dropped_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_carry <= 1'b0;
    end else begin
      dropped_carry <= drop_pixel & dropped_wrap & ~dropped_full;
    end
  end

  logic dropped_clear;
  logic clk_bank_dropped_low;
  logic clk_bank_dropped_high;

  assign dropped_clear = status_clear[2] & ~drop_pixel;

  clock_gate u_bank_gate_dropped_low (
    .clk         (clk),
    .enable      (~rst_n | (drop_pixel & ~dropped_full) | dropped_clear),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_dropped_low)
  );

  always_ff @(posedge clk_bank_dropped_low or negedge rst_n) begin
    if (!rst_n) begin
      dropped_low <= 12'd0;
    end else if (dropped_clear) begin
      dropped_low <= 12'd0;
    end else begin
      dropped_low <= dropped_low + 12'd1;
    end
  end

  // The high half changes only with a carry or a clear
  clock_gate u_bank_gate_dropped_high (
    .clk         (clk),
    .enable      (~rst_n | dropped_carry | dropped_clear),
    .test_enable (shift_mode),
    .gated_clk   (clk_bank_dropped_high)
  );

  always_ff @(posedge clk_bank_dropped_high or negedge rst_n) begin
    if (!rst_n) begin
      dropped_high <= 12'd0;
    end else if (dropped_clear) begin
      dropped_high <= 12'd0;
    end else begin
      dropped_high <= dropped_upper;
    end
  end

  // --------------------------------------------------------------------------
  // Clock request for the gated units
  // --------------------------------------------------------------------------
  // The gated units see their first edge two cycles after the request rises,
  // or three behind the second gate of a shift group, so commands to them
  // wait until the request has been high for three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
      awake_delay   <= 3'd0;
    end else begin
      clock_request <= page_unfinished | is_page_start | is_status_read | control_valid | core_busy;
      awake_delay   <= {awake_delay[1:0] & {2{clock_request}}, clock_request};
    end
  end

  assign awake = clock_request & awake_delay[2];

endmodule
