// ============================================================================
// pixel_input.sv  Double data rate pixel capture and ready
// ============================================================================

module pixel_input (
  input  logic        clk_pixel,
  input  logic        pixel_rst_n,
  input  logic [11:0] pix_data,
  input  logic        pix_tag,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic        wr_valid,
  output logic [24:0] wr_word,
  input  logic        wr_space
);

  logic [11:0] lower_capture;
  logic [11:0] lower_half;
  logic [11:0] upper_half;
  logic        tag_capture;
  logic        valid_capture;
  logic        ready_sampled;
  logic        ready_at_launch;

  // ==========================================================================
  // Pad capture
  // ==========================================================================

  // Lower half at the falling edge
  always_ff @(negedge clk_pixel) begin
    lower_capture <= pix_data;
  end

  // Upper half, tag and valid at the next rising edge
  always_ff @(posedge clk_pixel) begin
    upper_half  <= pix_data;
    tag_capture <= pix_tag;
    lower_half  <= lower_capture;
  end

  always_ff @(posedge clk_pixel or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      valid_capture <= 1'b0;
    end else begin
      valid_capture <= pix_valid;
    end
  end

  // ==========================================================================
  // Ready and transfer
  // ==========================================================================

  // pix_ready set at one edge is sampled by the front end at the next, which
  // launches the word there. The word is captured one edge later, so the
  // ready value is delayed twice to line up with it. A word launched while
  // ready was low is not a transfer and is dropped here.
  always_ff @(posedge clk_pixel or negedge pixel_rst_n) begin
    if (!pixel_rst_n) begin
      pix_ready       <= 1'b0;
      ready_sampled   <= 1'b0;
      ready_at_launch <= 1'b0;
    end else begin
      pix_ready       <= wr_space;
      ready_sampled   <= pix_ready;
      ready_at_launch <= ready_sampled;
    end
  end

  assign wr_valid = valid_capture & ready_at_launch;
  assign wr_word  = {tag_capture, upper_half, lower_half};

endmodule
