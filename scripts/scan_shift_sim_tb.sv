// ============================================================================
// scan_shift_sim_tb.sv  Load, capture and unload through every chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_sim_tb;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic        pix_clk   = 1'b0;
  logic [11:0] pix_data  = '0;
  logic        pix_tag   = 1'b0;
  logic        pix_valid = 1'b0;
  logic        out_ready = 1'b0;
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

  logic capture_window = 1'b0;

  // Chain table and the edge of every flop, from the chain list
  `include "scan_shift_sim_chains.svh"

  logic chain_model [FLOPS];
  logic captured    [FLOPS];
  int   compared    [CHAINS];
  int   mismatches  [CHAINS];
  int   errors      = 0;
  int   strobes     = 0;

  // D of every flop at its own clock edge in the capture cycle
  `include "scan_shift_sim_probes.svh"

  // ==========================================================================
  // Chain model
  // ==========================================================================
  // Rising-edge stages move at the clk rise and falling-edge stages at the
  // fall, each from its predecessor. A falling-edge stage behind a rising-edge
  // one therefore takes the bit that stage took at the rise of the cycle.
  // Stage 0 takes the lockup latch, which shows pix_data while clk is low and
  // holds it from the rise.
  task automatic model_edge(input bit fall);
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = chain_length[k] - 1; p >= 0; p--) begin
        int i;
        i = chain_start[k] + p;
        if (falling_edge[i] == fall) begin
          chain_model[i] = (p == 0) ? pix_data[k] : chain_model[i - 1];
        end
      end
    end
  endtask

  // The tester strobes out_data 10 ns before the next rise; model bits that
  // are still unknown (not yet loaded, or captured from an unknown D) are
  // not compared
  task automatic strobe;
    for (int k = 0; k < CHAINS; k++) begin
      logic expected;
      expected = chain_model[chain_start[k] + chain_length[k] - 1];
      if (expected !== 1'bx) begin
        compared[k]++;
        if (out_data[k] !== expected) begin
          mismatches[k]++;
          errors++;
          if (errors <= 20) begin
            $display("scan_shift_sim: chain %0d strobe %0d at %0t ns: out_data %b, expected %b",
                     k, strobes, $time, out_data[k], expected);
          end
        end
      end
    end
    strobes++;
  endtask

  // ==========================================================================
  // Tester cycles (40 ns)
  // ==========================================================================
  task automatic drive_scan_inputs;
    pix_data[7:0] = $urandom;
  endtask

  // Rise at 0, new scan inputs at 5, fall at 20, strobe at 30
  task automatic shift_cycle;
    clk = 1'b1;
    model_edge(1'b0);
    #5;
    drive_scan_inputs();
    #15;
    clk = 1'b0;
    model_edge(1'b1);
    #10;
    strobe();
    #10;
  endtask

  // clk stays low for a full period before and after every scan_en edge
  task automatic change_scan_enable(input logic value);
    #40;
    scan_en = value;
    drive_scan_inputs();
    #30;
    if (value) begin
      strobe();
    end
    #10;
  endtask

  // One capture pulse with scan_en low; falling-edge flops take D at the fall
  task automatic capture_cycle;
    int changed;
    for (int i = 0; i < FLOPS; i++) begin
      captured[i] = chain_model[i];
    end
    capture_window = 1'b1;
    clk = 1'b1;
    #20;
    clk = 1'b0;
    #20;
    capture_window = 1'b0;
    changed = 0;
    for (int i = 0; i < FLOPS; i++) begin
      if (captured[i] !== chain_model[i]) begin
        changed++;
      end
      chain_model[i] = captured[i];
    end
    $display("scan_shift_sim: capture changed %0d of %0d flops", changed, FLOPS);
    if (changed == 0) begin
      $display("scan_shift_sim: the capture cycle changed no flop");
      errors++;
    end
  endtask

  task automatic report_phase(input string phase);
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift_sim: %-7s chain %0d: %0d flops, %0d shifts, %0d bits compared, %0d mismatches",
               phase, k, chain_length[k], chain_shifts[k], compared[k], mismatches[k]);
      compared[k]   = 0;
      mismatches[k] = 0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed;

  initial begin
    load_chain_table();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < FLOPS; i++) begin
      chain_model[i] = 1'bx;
    end
    for (int k = 0; k < CHAINS; k++) begin
      compared[k]   = 0;
      mismatches[k] = 0;
    end

    // Reset in test mode, with clk low
    #100;
    rst_n = 1'b1;
    #100;

    // Shift through: load, then push the load out with a second pattern
    change_scan_enable(1'b1);
    repeat (2 * LONGEST + 2) begin
      shift_cycle();
    end

    // The first bit reaches out_data after exactly the chain's shift count
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] != 2 * LONGEST + 3 - chain_shifts[k]) begin
        $display("scan_shift_sim: chain %0d compared %0d bits in the shift-through, %0d expected for %0d shifts",
                 k, compared[k], 2 * LONGEST + 3 - chain_shifts[k], chain_shifts[k]);
        errors++;
      end
    end
    report_phase("shift");

    // Capture, then unload against the captured D values
    change_scan_enable(1'b0);
    capture_cycle();
    change_scan_enable(1'b1);
    repeat (LONGEST + 2) begin
      shift_cycle();
    end
    report_phase("unload");

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
