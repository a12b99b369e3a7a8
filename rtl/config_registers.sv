// ============================================================================
// config_registers.sv  Word decoder, page control, status and interrupt
// ============================================================================

module config_registers (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [23:0] dropped;

  logic        page_open;
  logic        page_unfinished;
  logic [15:0] strip_pixels;
  logic [15:0] pixels_left;
  logic [11:0] strips_left;

  logic [1:0]  awake_delay;
  logic        awake;

  // --------------------------------------------------------------------------
  // Head word register
  // --------------------------------------------------------------------------
  // The FIFO head is registered, so the FIFO read side never waits on the
  // decoder.
  logic        head_valid;
  logic [24:0] head_word;
  logic        consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (fifo_ready) begin
      head_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ready) begin
      head_word <= fifo_word;
    end
  end

  // --------------------------------------------------------------------------
  // Head word decode
  // --------------------------------------------------------------------------
  logic [3:0]  head_operation;
  logic        head_pixel;
  logic        head_config;
  logic        is_line_width;
  logic        is_strip_count;
  logic        is_flat_threshold;
  logic        is_page_start;
  logic        is_page_end;
  logic        is_irq_enable;
  logic        is_status_clear;
  logic        is_status_read;
  logic        is_other;

  assign head_operation    = head_word[23:20];
  assign head_pixel        = head_valid & ~head_word[24];
  assign head_config       = head_valid & head_word[24];
  assign is_line_width     = head_config & (head_operation == OP_LINE_WIDTH);
  assign is_strip_count    = head_config & (head_operation == OP_STRIP_COUNT);
  assign is_flat_threshold = head_config & (head_operation == OP_FLAT_THRESHOLD);
  assign is_page_start     = head_config & (head_operation == OP_PAGE_START);
  assign is_page_end       = head_config & (head_operation == OP_PAGE_END);
  assign is_irq_enable     = head_config & (head_operation == OP_IRQ_ENABLE);
  assign is_status_clear   = head_config & (head_operation == OP_STATUS_CLEAR);
  assign is_status_read    = head_config & (head_operation == OP_STATUS_READ);
  assign is_other          = head_config & ((head_operation == 4'd0) | (head_operation > OP_STATUS_READ));

  logic        width_valid;
  logic        count_valid;

  assign width_valid = (head_word[12:0] >= 13'd8) & (head_word[12:0] <= 13'd5120) & (head_word[2:0] == 3'd0);
  assign count_valid = head_word[11:0] != 12'd0;

  // --------------------------------------------------------------------------
  // Actions on the head word
  // --------------------------------------------------------------------------
  logic segment_free;
  logic control_free;
  logic close_trigger;
  logic close_now;
  logic take_pixel;
  logic drop_pixel;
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
  assign page_last_pixel = (pixels_left == 16'd1) & (strips_left == 12'd1);

  // Page start and a status read outside a page need the gated clocks running
  assign open_now     = is_page_start & ~page_unfinished & awake & segment_free & control_free;
  assign status_now   = is_status_read & control_free & (page_open | (~page_unfinished & awake));
  assign setting_now  = (is_line_width | is_strip_count) & ~page_unfinished;
  assign page_end_now = is_page_end & (~page_open | segment_free);

  assign setting_error = setting_now & (is_line_width ? ~width_valid : ~count_valid);

  assign consume    = take_pixel | drop_pixel | open_now | status_now | setting_now | page_end_now
                    | is_flat_threshold | is_irq_enable | is_status_clear | is_other;
  assign fifo_ready = ~head_valid | consume;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_width     <= 13'd5120;
      strip_count    <= 12'd877;
      flat_threshold <= 8'd32;
      irq_enable     <= 4'd0;
    end else begin
      if (setting_now & is_line_width & width_valid) begin
        line_width <= head_word[12:0];
      end
      if (setting_now & is_strip_count & count_valid) begin
        strip_count <= head_word[11:0];
      end
      if (is_flat_threshold) begin
        flat_threshold <= head_word[7:0];
      end
      if (is_irq_enable) begin
        irq_enable <= head_word[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Page state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_open       <= 1'b0;
      page_unfinished <= 1'b0;
      strip_pixels    <= 16'd0;
      pixels_left     <= 16'd0;
      strips_left     <= 12'd0;
    end else begin
      if (open_now) begin
        page_open       <= 1'b1;
        page_unfinished <= 1'b1;
        strip_pixels    <= {line_width, 3'd0};
        pixels_left     <= {line_width, 3'd0};
        strips_left     <= strip_count;
      end else if (close_now) begin
        page_open <= 1'b0;
      end else if (take_pixel) begin
        if (pixels_left == 16'd1) begin
          pixels_left <= strip_pixels;
          strips_left <= strips_left - 12'd1;
          if (strips_left == 12'd1) begin
            page_open <= 1'b0;
          end
        end else begin
          pixels_left <= pixels_left - 16'd1;
        end
      end
      if (page_end_written) begin
        page_unfinished <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segmenter command register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid     <= 1'b0;
      segment_kind      <= KIND_PIXEL;
      segment_page_last <= 1'b0;
    end else if (segment_free) begin
      segment_valid     <= take_pixel | open_now | close_now;
      segment_kind      <= close_now ? KIND_CLOSE : (open_now ? KIND_OPEN : KIND_PIXEL);
      segment_page_last <= page_last_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_free) begin
      segment_data      <= open_now ? {14'd0, line_width[12:3]} : head_word[23:0];
      segment_threshold <= flat_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Control packet register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid   <= 1'b0;
      control_status  <= 1'b0;
      control_payload <= 32'd0;
    end else if (control_free) begin
      control_valid   <= open_now | status_now;
      control_status  <= status_now;
      control_payload <= status_now ? {status, irq_enable, dropped} : {7'd0, line_width, strip_count};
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
      status  <= 4'd0;
      dropped <= 24'd0;
      irq     <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (drop_pixel) begin
        if (dropped != 24'hFFFFFF) begin
          dropped <= dropped + 24'd1;
        end
      end else if (status_clear[2]) begin
        dropped <= 24'd0;
      end
      irq <= |(status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Clock request for the gated units
  // --------------------------------------------------------------------------
  // The gated units see their first edge two cycles after the request rises,
  // so commands to them wait until the request has been high for two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
      awake_delay   <= 2'd0;
    end else begin
      clock_request <= page_unfinished | is_page_start | is_status_read | control_valid | core_busy;
      awake_delay   <= {awake_delay[0] & clock_request, clock_request};
    end
  end

  assign awake = clock_request & awake_delay[1];

endmodule
