// ============================================================================
// xcheck_tb.sv  Control outputs known after reset, four-state
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  logic        clk       = 1'b0;
  logic        pix_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [11:0] pix_data  = '0;
  logic        pix_tag   = 1'b0;
  logic        pix_valid = 1'b0;
  logic        out_ready = 1'b1;
  wire         irq;
  wire         pix_ready;
  wire         out_clk;
  wire  [7:0]  out_data;
  wire         out_valid;

  cottonwood dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .irq       (irq),
    .pix_clk   (pix_clk),
    .pix_data  (pix_data),
    .pix_tag   (pix_tag),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  // ==========================================================================
  // Clocks, both running from time 0
  // ==========================================================================
  always #4.1665 clk = ~clk;

  initial begin
    #3.0;
    forever #10.0 pix_clk = ~pix_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic checking = 1'b0;
  int   unknown_samples = 0;
  int   samples = 0;
  int   out_clk_edges = 0;

  always @(posedge out_clk) begin
    if (checking) begin
      out_clk_edges++;
    end
  end

  task automatic report_unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("xcheck: %s is %s at %0.1f ns", name, value, $realtime);
    end
  endtask

  // Sampled every half nanosecond, so no short unknown spell is missed
  always #0.5 begin
    if (checking) begin
      samples++;
      if ($isunknown(pix_ready)) report_unknown("pix_ready", $sformatf("%b", pix_ready));
      if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(irq))       report_unknown("irq", $sformatf("%b", irq));
      if ($isunknown(out_clk))   report_unknown("out_clk", $sformatf("%b", out_clk));
      if (out_valid === 1'b1 && $isunknown(out_data)) report_unknown("out_data", $sformatf("%b", out_data));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // rst_n is asserted from time 0 for 24 core and 10 pixel cycles; every
  // output is checked from its release on
  initial begin
    #200.0;
    rst_n = 1'b1;
    checking = 1'b1;
    #3000.0;
    $display("xcheck: %0d samples from %0.1f ns, %0d with an unknown output", samples, 200.0, unknown_samples);
    $display("xcheck: at the end pix_ready %b, out_valid %b, irq %b; %0d out_clk edges",
             pix_ready, out_valid, irq, out_clk_edges);
    // A divider that never ran would leave out_clk known but prove nothing
    if (unknown_samples == 0 && samples > 0 && out_clk_edges > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
