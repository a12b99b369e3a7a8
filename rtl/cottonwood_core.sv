// ============================================================================
// cottonwood_core.sv  Core of Cottonwood-MRC without pads
// ============================================================================

module cottonwood_core #(
  parameter int CLASSIFY_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq,

  input  logic        pix_clk,
  input  logic [11:0] pix_data,
  input  logic        pix_tag,
  input  logic        pix_valid,
  output logic        pix_ready,

  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // --------------------------------------------------------------------------
  // Shift groups and root clock gates
  // --------------------------------------------------------------------------
  // The ungated input side (decoder, input FIFO read side) is in group 3 with
  // the pixel domain, the output FIFO write side in group 2 with the
  // half-rate domain. The scan stage sorts at most six root gates into
  // groups and needs every group at a quarter of the scan flops, so two
  // groups hold two gates and two hold one gate beside the fixed pixel or
  // half-rate flops. Each lane of the block buffer (both slots, all rows)
  // stays behind one gate, because its chains are placed together.
  //
  //   gate         group  units
  //   lane 1         0    lane 1
  //   lane 2         0    lane 2
  //   coder          1    coder, packetizer
  //   context        1    mask buffer, context former
  //   classifier     2    classifier, lane 3
  //   segmenter      3    input side, luma range, dispatch, colors, lane 0
  localparam int GROUP_INPUT  = 3;
  localparam int GROUP_OUTPUT = 2;

  localparam int GATES = 6;

  localparam int GATE_SEGMENTER  = 0;
  localparam int GATE_CLASSIFIER = 1;
  localparam int GATE_CODER      = 2;
  localparam int GATE_LANE_1     = 3;
  localparam int GATE_CONTEXT    = 4;
  localparam int GATE_LANE_2     = 5;

  // Group of each gate, gate 5 first
  localparam logic [2*GATES-1:0] GATE_GROUPS = {2'd0, 2'd1, 2'd0, 2'd1, 2'd2, 2'd3};

  // Gate of each block buffer lane, lane 3 first
  localparam logic [11:0] LANE_GATES = {3'(GATE_CLASSIFIER), 3'(GATE_LANE_2), 3'(GATE_LANE_1), 3'(GATE_SEGMENTER)};

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic [3:0] clk_group;
  logic       clk_pixel;
  logic       clk_half;
  logic [3:0] scan_en_group;
  logic       shift_mode;
  logic       core_rst_n;
  logic       pixel_rst_n;
  logic       half_rst_n;

  clock_control u_clock_control (
    .clk           (clk),
    .pix_clk       (pix_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .clk_group     (clk_group),
    .clk_pixel     (clk_pixel),
    .clk_half      (clk_half),
    .out_clk       (out_clk),
    .scan_en_group (scan_en_group),
    .shift_mode    (shift_mode)
  );

  reset_control u_reset_control (
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk_core    (clk_group[0]),
    .clk_pixel   (clk_pixel),
    .clk_half    (clk_half),
    .core_rst_n  (core_rst_n),
    .pixel_rst_n (pixel_rst_n),
    .half_rst_n  (half_rst_n)
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------
  // Each enable is retimed on the ungated clock of its gate's group, so no
  // shift path enters a gate from another group. Shift mode opens every gate.
  logic             clock_request;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] clk_gated;

  // Lowest-numbered gate in the same group as a gate
  function automatic int first_in_group(input int gate);
    for (int earlier = 0; earlier < gate; earlier++) begin
      if (GATE_GROUPS[2*earlier +: 2] == GATE_GROUPS[2*gate +: 2]) begin
        return earlier;
      end
    end
    return gate;
  endfunction

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int GROUP = int'(GATE_GROUPS[2*gate +: 2]);
    localparam int FIRST = first_in_group(gate);

    // Synthesis merges equal registers on one clock, which would leave the
    // second gate of a group without an enable register of its own. That
    // gate takes its enable from the first gate's register instead, and
    // opens and closes one cycle after it.
    logic request;

    if (FIRST == gate) begin : g_first
      assign request = clock_request;
    end else begin : g_second
      assign request = gate_enable[FIRST];
    end

    always_ff @(posedge clk_group[GROUP] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        gate_enable[gate] <= 1'b0;
      end else begin
        gate_enable[gate] <= request;
      end
    end

    clock_gate u_clock_gate (
      .clk         (clk_group[GROUP]),
      .enable      (gate_enable[gate]),
      .test_enable (shift_mode),
      .gated_clk   (clk_gated[gate])
    );
  end

  logic [CLASSIFY_LANES-1:0] clk_lane;

  for (genvar lane = 0; lane < CLASSIFY_LANES; lane++) begin : g_lane_clock
    assign clk_lane[lane] = clk_gated[LANE_GATES[3*(lane % 4) +: 3]];
  end

  // --------------------------------------------------------------------------
  // Pixel input and input FIFO
  // --------------------------------------------------------------------------
  logic        input_write_valid;
  logic [24:0] input_write_word;
  logic        input_write_space;
  logic        input_read_valid;
  logic        input_read_ready;
  logic [24:0] input_read_word;

  pixel_input u_pixel_input (
    .clk_pixel   (clk_pixel),
    .pixel_rst_n (pixel_rst_n),
    .pix_data    (pix_data),
    .pix_tag     (pix_tag),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .wr_valid    (input_write_valid),
    .wr_word     (input_write_word),
    .wr_space    (input_write_space)
  );

  input_fifo u_input_fifo (
    .clk_pixel   (clk_pixel),
    .pixel_rst_n (pixel_rst_n),
    .wr_valid    (input_write_valid),
    .wr_word     (input_write_word),
    .wr_space    (input_write_space),
    .clk_core    (clk_group[GROUP_INPUT]),
    .core_rst_n  (core_rst_n),
    .rd_valid    (input_read_valid),
    .rd_ready    (input_read_ready),
    .rd_word     (input_read_word),
    .shift_mode  (shift_mode)
  );

  // --------------------------------------------------------------------------
  // Configuration decoder
  // --------------------------------------------------------------------------
  logic        segment_valid;
  logic [1:0]  segment_kind;
  logic [23:0] segment_data;
  logic [7:0]  segment_threshold;
  logic        segment_page_last;
  logic        segment_ready;
  logic        control_valid;
  logic        control_status;
  logic [31:0] control_payload;
  logic        control_ready;
  logic        page_end_written;
  logic        packetizer_busy;
  logic        coder_busy;

  config_registers u_config_registers (
    .clk               (clk_group[GROUP_INPUT]),
    .clk_segment       (clk_gated[GATE_SEGMENTER]),
    .clk_packet        (clk_gated[GATE_CODER]),
    .rst_n             (core_rst_n),
    .shift_mode        (shift_mode),
    .fifo_valid        (input_read_valid),
    .fifo_word         (input_read_word),
    .fifo_ready        (input_read_ready),
    .segment_valid     (segment_valid),
    .segment_kind      (segment_kind),
    .segment_data      (segment_data),
    .segment_threshold (segment_threshold),
    .segment_page_last (segment_page_last),
    .segment_ready     (segment_ready),
    .control_valid     (control_valid),
    .control_status    (control_status),
    .control_payload   (control_payload),
    .control_ready     (control_ready),
    .page_end_written  (page_end_written),
    .core_busy         (packetizer_busy | coder_busy),
    .clock_request     (clock_request),
    .irq               (irq)
  );

  // --------------------------------------------------------------------------
  // Segmenter
  // --------------------------------------------------------------------------
  logic [1:0]  half_free;
  logic        mask_write_valid;
  logic        mask_write_half;
  logic [9:0]  mask_write_address;
  logic [63:0] mask_write_data;
  logic        mask_commit_valid;
  logic        mask_commit_half;
  logic [9:0]  mask_commit_width;
  logic        mask_commit_last;
  logic        color_valid;
  logic        color_end;
  logic [1:0]  color_flags;
  logic [23:0] color_foreground;
  logic [23:0] color_background;
  logic [11:0] color_strips;
  logic        color_short;
  logic        color_ready;

  segmenter #(
    .LANES (CLASSIFY_LANES)
  ) u_segmenter (
    .clk                (clk_gated[GATE_SEGMENTER]),
    .clk_lane           (clk_lane),
    .clk_classifier     (clk_gated[GATE_CLASSIFIER]),
    .clk_colors         (clk_gated[GATE_SEGMENTER]),
    .rst_n              (core_rst_n),
    .shift_mode         (shift_mode),
    .segment_valid      (segment_valid),
    .segment_kind       (segment_kind),
    .segment_data       (segment_data),
    .segment_threshold  (segment_threshold),
    .segment_page_last  (segment_page_last),
    .segment_ready      (segment_ready),
    .half_free          (half_free),
    .mask_write_valid   (mask_write_valid),
    .mask_write_half    (mask_write_half),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .mask_commit_valid  (mask_commit_valid),
    .mask_commit_half   (mask_commit_half),
    .mask_commit_width  (mask_commit_width),
    .mask_commit_last   (mask_commit_last),
    .color_valid        (color_valid),
    .color_end          (color_end),
    .color_flags        (color_flags),
    .color_foreground   (color_foreground),
    .color_background   (color_background),
    .color_strips       (color_strips),
    .color_short        (color_short),
    .color_ready        (color_ready)
  );

  // --------------------------------------------------------------------------
  // Mask buffer and context former
  // --------------------------------------------------------------------------
  logic        strip_valid;
  logic [9:0]  strip_width;
  logic        strip_last;
  logic        mask_read_valid;
  logic [9:0]  mask_read_address;
  logic [63:0] mask_read_data;
  logic        strip_done;

  mask_buffer u_mask_buffer (
    .clk           (clk_gated[GATE_CONTEXT]),
    .rst_n         (core_rst_n),
    .shift_mode    (shift_mode),
    .write_valid   (mask_write_valid),
    .write_half    (mask_write_half),
    .write_address (mask_write_address),
    .write_data    (mask_write_data),
    .commit_valid  (mask_commit_valid),
    .commit_half   (mask_commit_half),
    .commit_width  (mask_commit_width),
    .commit_last   (mask_commit_last),
    .half_free     (half_free),
    .strip_valid   (strip_valid),
    .strip_width   (strip_width),
    .strip_last    (strip_last),
    .read_valid    (mask_read_valid),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data),
    .strip_done    (strip_done)
  );

  logic       page_start;
  logic       dec_valid;
  logic       dec_ready;
  logic [9:0] dec_context;
  logic       dec_bit;
  logic       dec_last;

  context_former u_context_former (
    .clk          (clk_gated[GATE_CONTEXT]),
    .rst_n        (core_rst_n),
    .shift_mode   (shift_mode),
    .strip_valid  (strip_valid),
    .strip_width  (strip_width),
    .strip_last   (strip_last),
    .read_valid   (mask_read_valid),
    .read_address (mask_read_address),
    .read_data    (mask_read_data),
    .strip_done   (strip_done),
    .page_start   (page_start),
    .coder_busy   (coder_busy),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_context  (dec_context),
    .dec_bit      (dec_bit),
    .dec_last     (dec_last)
  );

  // --------------------------------------------------------------------------
  // Coder and packetizer
  // --------------------------------------------------------------------------
  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;
  logic       byte_last;

  mq_coder u_mq_coder (
    .clk         (clk_gated[GATE_CODER]),
    .rst_n       (core_rst_n),
    .shift_mode  (shift_mode),
    .page_start  (page_start),
    .busy        (coder_busy),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_context (dec_context),
    .dec_bit     (dec_bit),
    .dec_last    (dec_last),
    .byte_valid  (byte_valid),
    .byte_ready  (byte_ready),
    .byte_data   (byte_data),
    .byte_last   (byte_last)
  );

  logic        output_write_valid;
  logic        output_write_ready;
  logic [15:0] output_write_word;

  packetizer u_packetizer (
    .clk              (clk_gated[GATE_CODER]),
    .rst_n            (core_rst_n),
    .shift_mode       (shift_mode),
    .control_valid    (control_valid),
    .control_status   (control_status),
    .control_payload  (control_payload),
    .control_ready    (control_ready),
    .color_valid      (color_valid),
    .color_end        (color_end),
    .color_flags      (color_flags),
    .color_foreground (color_foreground),
    .color_background (color_background),
    .color_strips     (color_strips),
    .color_short      (color_short),
    .color_ready      (color_ready),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_last        (byte_last),
    .byte_ready       (byte_ready),
    .fifo_valid       (output_write_valid),
    .fifo_word        (output_write_word),
    .fifo_ready       (output_write_ready),
    .page_end_written (page_end_written),
    .busy             (packetizer_busy)
  );

  // --------------------------------------------------------------------------
  // Output FIFO and port
  // --------------------------------------------------------------------------
  logic        output_read_valid;
  logic        output_read_ready;
  logic [15:0] output_read_word;
  logic [7:0]  out_data_function;

  output_fifo u_output_fifo (
    .clk_core   (clk_group[GROUP_OUTPUT]),
    .core_rst_n (core_rst_n),
    .wr_valid   (output_write_valid),
    .wr_ready   (output_write_ready),
    .wr_word    (output_write_word),
    .clk_half   (clk_half),
    .half_rst_n (half_rst_n),
    .rd_valid   (output_read_valid),
    .rd_ready   (output_read_ready),
    .rd_word    (output_read_word),
    .shift_mode (shift_mode)
  );

  output_port u_output_port (
    .clk_half   (clk_half),
    .half_rst_n (half_rst_n),
    .shift_mode (shift_mode),
    .rd_valid   (output_read_valid),
    .rd_ready   (output_read_ready),
    .rd_word    (output_read_word),
    .out_data   (out_data_function),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------
  scan_control u_scan_control (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in_pad   (pix_data[7:0]),
    .out_data_func (out_data_function),
    .out_data_pad  (out_data)
  );

endmodule
