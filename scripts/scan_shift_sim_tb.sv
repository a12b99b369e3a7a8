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

  // Board wires between the tester and the pads, with the extracted delays
  // of the port nets in the timed mode
  wire         dut_clk;
  wire         dut_rst_n;
  wire         dut_test_mode;
  wire         dut_scan_en;
  wire         dut_pix_clk;
  wire  [11:0] dut_pix_data;
  wire         dut_pix_tag;
  wire         dut_pix_valid;
  wire         dut_out_ready;
  wire         dut_irq;
  wire         dut_pix_ready;
  wire         dut_out_clk;
  wire  [7:0]  dut_out_data;
  wire         dut_out_valid;

  `include "scan_shift_sim_ports.svh"

  cottonwood dut (
    .clk       (dut_clk),
    .rst_n     (dut_rst_n),
    .test_mode (dut_test_mode),
    .scan_en   (dut_scan_en),
    .irq       (dut_irq),
    .pix_clk   (dut_pix_clk),
    .pix_data  (dut_pix_data),
    .pix_tag   (dut_pix_tag),
    .pix_valid (dut_pix_valid),
    .pix_ready (dut_pix_ready),
    .out_clk   (dut_out_clk),
    .out_data  (dut_out_data),
    .out_valid (dut_out_valid),
    .out_ready (dut_out_ready)
  );

`ifdef SDF_DELAYS
  localparam bit TIMED = 1'b1;
`else
  localparam bit TIMED = 1'b0;
`endif

  logic capture_window = 1'b0;

  // Chain table, flop names and edges, from the chain list
  `include "scan_shift_sim_chains.svh"

  logic chain_model     [FLOPS];
  logic retime_model    [CHAINS];
  logic flop_q          [FLOPS];
  logic retime_q        [CHAINS];
  logic capture_d       [FLOPS];
  logic captured        [FLOPS];
  logic retime_captured [CHAINS];
  logic edge_expected   [FLOPS];
  int   flop_chain      [FLOPS];

  int   compared        [CHAINS];
  int   mismatches      [CHAINS];
  int   flop_checks     [CHAINS];
  int   flop_mismatches [CHAINS];
  int   unload_strobes  [CHAINS];
  int   unload_misses   [CHAINS];
  int   unload_unknown  [CHAINS];
  int   errors          = 0;
  int   shift_count     = 0;
  bit   loading         = 1'b0;
  bit   unloading       = 1'b0;
  bit   edge_checks     = 1'b0;
  bit   clock_window    = 1'b0;
  real  clock_start     = 0.0;

  // Q of every flop (task read_flops) and D at its own edge in capture
  `include "scan_shift_sim_probes.svh"

  // A timed run takes about a quarter of an hour, and stops at the last
  // error that is shown rather than run on
  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("scan_shift_sim: %s", text);
    end
    if (TIMED && errors == 20) begin
      $display("SCAN SHIFT FAIL: stopped at %0d errors", errors);
      $finish;
    end
  endtask

`ifdef SDF_DELAYS
  // ==========================================================================
  // Timed checks
  // ==========================================================================
  // With real delays no single instant finds every flop settled: group 3's
  // falling edge can come after the next rise of clk at the slow corner,
  // when the undelayed flops already take that rise. Each flop's Q is
  // therefore compared at its own clock edge, just before it is overwritten,
  // with the model bit saved at the tester edge that launched that clock edge.
  bit   edge_unloaded   [FLOPS];

  task automatic check_edge(input int i, input logic q);
    if (!edge_checks || edge_expected[i] === 1'bx) begin
      return;
    end
    flop_checks[flop_chain[i]]++;
    if (unloading) begin
      edge_unloaded[i] = 1'b1;
    end
    if (q !== edge_expected[i]) begin
      flop_mismatches[flop_chain[i]]++;
      report_error($sformatf("chain %0d at %0t: %s (order %0d) holds %b at its clock edge, expected %b",
                      flop_chain[i], $time, flop_name[i], i - chain_start[flop_chain[i]], q, edge_expected[i]));
    end
  endtask

  // The first two edges at every chain cell's clock pin after the rise that
  // starts the load, against the timer's arrivals
  `include "scan_shift_sim_timed.svh"

  real  clock_time  [CLOCK_PINS][2];
  bit   clock_level [CLOCK_PINS][2];
  int   clock_edges [CLOCK_PINS];

  task automatic clock_edge(input int pin, input logic level);
    if (clock_window && clock_edges[pin] < 2) begin
      clock_time[pin][clock_edges[pin]]  = $realtime - clock_start;
      clock_level[pin][clock_edges[pin]] = level;
      clock_edges[pin]++;
    end
  endtask

  task automatic write_clock_edges;
    string path;
    int    file;
    if (!$value$plusargs("clock_file=%s", path)) begin
      report_error("no +clock_file for the clock arrivals");
      return;
    end
    file = $fopen(path, "w");
    for (int pin = 0; pin < CLOCK_PINS; pin++) begin
      $fdisplay(file, "%0d %0d %.4f %0d %.4f %0d", pin, clock_edges[pin], clock_time[pin][0], clock_level[pin][0],
                clock_time[pin][1], clock_level[pin][1]);
    end
    $fclose(file);
  endtask
`endif

  // ==========================================================================
  // Chain model
  // ==========================================================================
  // Rising-edge stages move at the clk rise and falling-edge stages at the
  // fall, each from its predecessor. Stage 0 takes the lockup latch, which
  // is open while clk is low, so a rising-edge head takes the bit of the
  // cycle before and a falling-edge head the bit of the same cycle. The
  // retiming flop takes the last stage at the rise, ahead of the groups.
  task automatic model_edge(input bit fall);
    for (int k = 0; k < CHAINS; k++) begin
      if (!fall) begin
        retime_model[k] = chain_model[chain_start[k] + chain_length[k] - 1];
      end
      for (int p = chain_length[k] - 1; p >= 0; p--) begin
        int i;
        i = chain_start[k] + p;
        if (falling_edge[i] == fall) begin
          edge_expected[i] = chain_model[i];
          chain_model[i]   = (p == 0) ? pix_data[k] : chain_model[i - 1];
        end
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  // out_data against the model's retiming flop at the strobe. Bits still
  // unknown in the model are not compared.
  task automatic check_scan_out;
    for (int k = 0; k < CHAINS; k++) begin
      if (retime_model[k] !== 1'bx) begin
        compared[k]++;
        if (out_data[k] !== retime_model[k]) begin
          mismatches[k]++;
          report_error($sformatf("chain %0d shift cycle %0d at %0t: out_data %b, expected %b",
                          k, shift_count, $time, out_data[k], retime_model[k]));
        end
      end
    end
  endtask

  // Every flop's Q against its model bit, just ahead of the next rise. At
  // the slow corner the last group's falling edge comes after the strobe.
  task automatic check_flops;
    read_flops();
    for (int k = 0; k < CHAINS; k++) begin
      int unknown;
      unknown = 0;
      for (int p = 0; p < chain_length[k]; p++) begin
        int i;
        i = chain_start[k] + p;
        if (chain_model[i] === 1'bx) begin
          unknown++;
        end else if (!TIMED) begin
          flop_checks[k]++;
          if (flop_q[i] !== chain_model[i]) begin
            flop_mismatches[k]++;
            report_error($sformatf("chain %0d shift cycle %0d: %s (order %0d) holds %b, expected %b",
                            k, shift_count, flop_name[i], p, flop_q[i], chain_model[i]));
          end
        end
      end

      // The chain is full after exactly its load count
      if (loading && shift_count == chain_load[k] && unknown != 0) begin
        report_error($sformatf("chain %0d: %0d flops still unknown after %0d shift cycles",
                        k, unknown, shift_count));
      end
      if (loading && shift_count == chain_load[k] - 1 && unknown == 0) begin
        report_error($sformatf("chain %0d: full after %0d shift cycles, %0d stated", k, shift_count, chain_load[k]));
      end
    end
  endtask

  // After capture, the scan_en cycle shows the retiming flop and shift cycle
  // c the flop at order N - c, each with the value it held after capture
  task automatic check_unload;
    for (int k = 0; k < CHAINS; k++) begin
      logic  expected;
      string source;
      if (shift_count > chain_length[k]) begin
        continue;
      end
      if (shift_count == 0) begin
        expected = retime_captured[k];
        source   = "the retiming flop";
      end else begin
        int i;
        i = chain_start[k] + chain_length[k] - shift_count;
        expected = captured[i];
        source   = $sformatf("%s (order %0d)", flop_name[i], chain_length[k] - shift_count);
      end
      unload_strobes[k]++;
      if (expected === 1'bx) begin
        unload_unknown[k]++;
      end
      if (out_data[k] !== expected) begin
        unload_misses[k]++;
        report_error($sformatf("chain %0d unload cycle %0d: out_data %b, %s captured %b",
                        k, shift_count, out_data[k], source, expected));
      end
    end
  endtask

  task automatic strobe;
    check_scan_out();
    if (unloading) begin
      check_unload();
    end
  endtask

  // ==========================================================================
  // Tester cycles (40 ns)
  // ==========================================================================
  // Scan inputs change 5 to 15 ns after the rise; the offset steps through
  // that window from cycle to cycle
  task automatic shift_cycle;
    int offset;
    offset = 5 + shift_count % 11;
    if (loading && shift_count == 0) begin
      clock_start  = $realtime;
      clock_window = 1'b1;
    end
    shift_count++;
    clk = 1'b1;
    model_edge(1'b0);
    #(offset);
    pix_data[7:0] = $urandom;
    #(20 - offset);
    clk = 1'b0;
    model_edge(1'b1);
    #10;
    strobe();
    #9.5;
    check_flops();
    #0.5;
`ifdef SDF_DELAYS
    if (loading && shift_count == 3) begin
      write_clock_edges();
    end
`endif
  endtask

  // clk stays low for a full period before and after every scan_en edge
  task automatic change_scan_enable(input logic value);
    #40;
    scan_en = value;
    pix_data[7:0] = $urandom;
    shift_count = 0;
    #30;
    if (value) begin
      strobe();
      check_flops();
    end
    #10;
  endtask

  // One capture pulse with scan_en low; falling-edge flops take D at the fall
  task automatic capture_cycle;
    int changed_total;
    edge_checks = 1'b0;
    for (int i = 0; i < FLOPS; i++) begin
      edge_expected[i] = 1'bx;
    end
    read_flops();
    for (int i = 0; i < FLOPS; i++) begin
      capture_d[i] = flop_q[i];
    end
    capture_window = 1'b1;
    clk = 1'b1;
    #20;
    clk = 1'b0;
    #20;
    capture_window = 1'b0;
    read_flops();

    changed_total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int changed;
      int unknown;
      int missed;
      changed = 0;
      unknown = 0;
      missed  = 0;
      for (int p = 0; p < chain_length[k]; p++) begin
        int i;
        i = chain_start[k] + p;
        captured[i] = flop_q[i];
        if (captured[i] !== chain_model[i]) begin
          changed++;
        end
        if (captured[i] === 1'bx) begin
          unknown++;
        end
        if (captured[i] !== capture_d[i]) begin
          missed++;
          report_error($sformatf("chain %0d: %s holds %b after capture, its D was %b",
                          k, flop_name[i], captured[i], capture_d[i]));
        end
        chain_model[i] = captured[i];
      end

      // The AND gate holds the retiming flop's D at 0 outside shift
      retime_captured[k] = retime_q[k];
      retime_model[k]    = retime_q[k];
      if (retime_q[k] !== 1'b0) begin
        report_error($sformatf("chain %0d: the retiming flop holds %b after capture, not 0", k, retime_q[k]));
      end
      changed_total += changed;
      $display("scan_shift_sim: capture chain %0d: %0d flops, %0d changed, %0d unknown, %0d did not take D",
               k, chain_length[k], changed, unknown, missed);
    end
    if (changed_total == 0) begin
      report_error("the capture cycle changed no flop");
    end
  endtask

  task automatic report_phase(input string phase);
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift_sim: %-7s chain %0d: %0d flops, load %0d, unload %0d, %0d bits compared, %0d mismatches, %0d flop bits checked, %0d flop mismatches",
               phase, k, chain_length[k], chain_load[k], chain_unload[k], compared[k], mismatches[k],
               flop_checks[k], flop_mismatches[k]);
      compared[k]        = 0;
      mismatches[k]      = 0;
      flop_checks[k]     = 0;
      flop_mismatches[k] = 0;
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
      chain_model[i]   = 1'bx;
      edge_expected[i] = 1'bx;
    end
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 0; p < chain_length[k]; p++) begin
        flop_chain[chain_start[k] + p] = k;
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      retime_model[k]    = 1'bx;
      compared[k]        = 0;
      mismatches[k]      = 0;
      flop_checks[k]     = 0;
      flop_mismatches[k] = 0;
      unload_strobes[k]  = 0;
      unload_misses[k]   = 0;
      unload_unknown[k]  = 0;
    end

    // Reset in test mode, with clk low
    #100;
    rst_n = 1'b1;
    #100;

    // Load, then push the load out with a second pattern
    loading     = 1'b1;
    edge_checks = 1'b1;
    change_scan_enable(1'b1);
    repeat (2 * LONGEST + 2) begin
      shift_cycle();
    end
    if (TIMED) begin
      #40;
    end
    loading = 1'b0;

    // The first known bit reaches out_data after the chain's unload count
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] != 2 * LONGEST + 3 - chain_unload[k]) begin
        report_error($sformatf("chain %0d compared %0d bits in the shift-through, %0d expected for an unload of %0d",
                        k, compared[k], 2 * LONGEST + 3 - chain_unload[k], chain_unload[k]));
      end
    end
    report_phase("shift");

    // Capture, then unload against the values read after capture
    change_scan_enable(1'b0);
    capture_cycle();
    unloading   = 1'b1;
    edge_checks = 1'b1;
    change_scan_enable(1'b1);
    repeat (LONGEST + 1) begin
      shift_cycle();
    end
    if (TIMED) begin
      #40;
    end
    unloading = 1'b0;
    report_phase("unload");
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift_sim: unload  chain %0d: %0d captured values strobed, %0d unknown, %0d capture mismatches",
               k, unload_strobes[k], unload_unknown[k], unload_misses[k]);
      if (unload_strobes[k] != chain_length[k] + 1) begin
        report_error($sformatf("chain %0d: %0d of %0d captured values strobed", k, unload_strobes[k], chain_length[k] + 1));
      end
    end

`ifdef SDF_DELAYS
    // Every flop with a known captured value was seen to hold it at its
    // first unload edge
    for (int k = 0; k < CHAINS; k++) begin
      int seen;
      int known;
      seen  = 0;
      known = 0;
      for (int p = 0; p < chain_length[k]; p++) begin
        int i;
        i = chain_start[k] + p;
        if (captured[i] !== 1'bx) begin
          known++;
          seen += edge_unloaded[i];
        end
      end
      $display("scan_shift_sim: unload  chain %0d: %0d of %0d known captured values held at the flop's clock edge",
               k, seen, known);
      if (seen != known) begin
        report_error($sformatf("chain %0d: %0d known captured values not checked at their flop", k, known - seen));
      end
    end
`endif

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
