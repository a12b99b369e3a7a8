// ============================================================================
// tb_mq_coder.sv  Unit testbench of the MQ coder
// ============================================================================

`timescale 1ns / 1ps

module tb_mq_coder;

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       page_start = 1'b0;
  logic       busy;
  logic       dec_valid = 1'b0;
  logic       dec_ready;
  logic [9:0] dec_context = '0;
  logic       dec_bit = 1'b0;
  logic       dec_last = 1'b0;
  logic       byte_valid;
  logic       byte_ready = 1'b0;
  logic [7:0] byte_data;
  logic       byte_last;

  always #4.1665 clk = ~clk;

  mq_coder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift_mode  (1'b0),
    .page_start  (page_start),
    .busy        (busy),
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

  // --------------------------------------------------------------------------
  // Stimulus storage
  // --------------------------------------------------------------------------
  // Page line:     P <decisions> <valid %> <ready %> <full rate> <abort> <reset>
  // Decision line: D <context> <bit>
  // abort and reset give the decision count after which page_start or rst_n
  // cuts the page (-1 for none); such a page has no output.
  int          errors = 0;
  int          stimulus_file;
  int          result_file;
  int          page_count = 0;
  int          decision_total;
  int          valid_percent;
  int          ready_percent;
  int          full_rate;
  int          abort_after;
  int          reset_after;
  logic [9:0]  contexts [$];
  logic        bits [$];
  int          cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Output side: random byte_ready, collect bytes
  // --------------------------------------------------------------------------
  // Both sides act at the falling edge, so what is set or seen there holds
  // until the rising edge that makes the transfer.
  logic        collecting = 1'b0;
  int          ready_chance = 100;
  logic [7:0]  received [$];
  logic        last_seen = 1'b0;
  logic        held_valid = 1'b0;
  logic [8:0]  held_word;

  always @(negedge clk) begin
    if (held_valid && rst_n && !page_start && (!byte_valid || {byte_last, byte_data} != held_word)) begin
      $display("ERROR cycle %0d: byte changed before it was taken", cycle);
      errors++;
    end

    byte_ready = ($urandom_range(99) < ready_chance);

    if (byte_valid && byte_ready && rst_n && !page_start) begin
      if (!collecting) begin
        $display("ERROR cycle %0d: byte %02h outside a page", cycle, byte_data);
        errors++;
      end else if (last_seen) begin
        $display("ERROR cycle %0d: byte %02h after byte_last", cycle, byte_data);
        errors++;
      end else begin
        received.push_back(byte_data);
        if (byte_last) last_seen = 1'b1;
      end
    end
    held_valid = byte_valid && !byte_ready;
    held_word = {byte_last, byte_data};
  end

  // --------------------------------------------------------------------------
  // Bypass coverage
  // --------------------------------------------------------------------------
  // Which copy each state read took: a forward from the decision in flight,
  // the write-back register, or one of the two earlier writes.
  int forward_count = 0;
  int same_word_count = 0;
  int entry_count = 0;
  int history_counts [2] = '{0, 0};

  always @(posedge clk) begin
    if (dut.s3_valid) begin
      if (dut.s3_forward) forward_count++;
      else if (dut.s3_same_word) same_word_count++;
      if (dut.entry_valid && dut.write_address == dut.s3_context[9:1]) entry_count++;
      else if (dut.history_valid[0] && dut.history_address[0] == dut.s3_context[9:1]) history_counts[0]++;
      else if (dut.history_valid[1] && dut.history_address[1] == dut.s3_context[9:1]) history_counts[1]++;
    end
  end

  // --------------------------------------------------------------------------
  // Tasks
  // --------------------------------------------------------------------------
  task automatic read_page(output int found);
    string kind;
    int    context_value;
    int    bit_value;
    int    fields;
    found = 0;
    contexts.delete();
    bits.delete();
    fields = $fscanf(stimulus_file, " %s", kind);
    if (fields != 1) return;
    if (kind != "P") begin
      $display("ERROR stimulus: expected a page line, got '%s'", kind);
      errors++;
      return;
    end
    fields = $fscanf(stimulus_file, " %d %d %d %d %d %d", decision_total, valid_percent,
                     ready_percent, full_rate, abort_after, reset_after);
    if (fields != 6) begin
      $display("ERROR stimulus: bad page line");
      errors++;
      return;
    end
    for (int i = 0; i < decision_total; i++) begin
      fields = $fscanf(stimulus_file, " D %d %d", context_value, bit_value);
      if (fields != 2) begin
        $display("ERROR stimulus: bad decision line %0d", i);
        errors++;
        return;
      end
      contexts.push_back(10'(context_value));
      bits.push_back(bit_value[0]);
    end
    found = 1;
  endtask

  task automatic start_page();
    @(negedge clk);
    page_start = 1'b1;
    @(negedge clk);
    page_start = 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!dec_ready && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!dec_ready) begin
      $display("ERROR page %0d: dec_ready not high %0d cycles after page_start", page_count, limit);
      errors++;
    end
  endtask

  task automatic check_idle(input string where);
    if (dec_ready || byte_valid || busy) begin
      $display("ERROR page %0d: %s: dec_ready %b byte_valid %b busy %b", page_count, where,
               dec_ready, byte_valid, busy);
      errors++;
    end
  endtask

  // Drive decisions at falling edges and count every cycle after the first
  // acceptance in which an offered decision was held by dec_ready.
  int first_accept_cycle;

  task automatic send_decisions(input int limit, output int stalls);
    int   sent = 0;
    logic accepted;
    stalls = 0;
    while (sent < limit) begin
      if (!dec_valid && $urandom_range(99) < valid_percent) begin
        dec_valid = 1'b1;
        dec_context = contexts[sent];
        dec_bit = bits[sent];
        dec_last = (sent == decision_total - 1);
      end
      accepted = dec_valid && dec_ready;
      if (accepted && sent == 0) first_accept_cycle = cycle;
      if (dec_valid && !dec_ready && sent > 0) stalls++;
      @(negedge clk);
      if (accepted) begin
        sent++;
        dec_valid = 1'b0;
        dec_last = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    string stimulus_name;
    string result_name;
    int    found;
    int    stalls;
    int    waited;
    int    start_cycle;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus=");
    if (!$value$plusargs("result=%s", result_name)) $fatal(1, "no +result=");
    stimulus_file = $fopen(stimulus_name, "r");
    if (stimulus_file == 0) $fatal(1, "cannot open %s", stimulus_name);
    result_file = $fopen(result_name, "w");
    if (result_file == 0) $fatal(1, "cannot open %s", result_name);

    repeat (3) @(negedge clk);
    check_idle("in reset");
    rst_n = 1'b1;

    forever begin
      read_page(found);
      if (!found) break;
      ready_chance = ready_percent;

      // Page start in the first cycle after reset release is part of the test.
      check_idle("before page_start");
      received.delete();
      last_seen = 1'b0;
      collecting = 1'b1;
      start_page();
      start_cycle = cycle;
      if (dec_ready || !busy) begin
        $display("ERROR page %0d: dec_ready %b busy %b right after page_start", page_count,
                 dec_ready, busy);
        errors++;
      end

      // Busy pages offer their first decision during the clear already.
      if (valid_percent < 90) wait_ready(600);

      if (abort_after >= 0 || reset_after >= 0) begin
        send_decisions(abort_after >= 0 ? abort_after : reset_after, stalls);
        repeat ($urandom_range(6)) @(negedge clk);
        if (abort_after >= 0) begin
          // Bytes of the cut page may still pass until page_start clears the FIFO
          start_page();
          collecting = 1'b0;
          wait_ready(600);
          // Leave the cleared page idle by a reset so the next page starts clean.
          rst_n = 1'b0;
          @(negedge clk);
          check_idle("in reset after abort");
          rst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          collecting = 1'b0;
          @(negedge clk);
          check_idle("in reset mid-page");
          @(negedge clk);
          rst_n = 1'b1;
        end
        $fdisplay(result_file, "page %0d cut", page_count);
        page_count++;
        continue;
      end

      send_decisions(decision_total, stalls);
      if (first_accept_cycle - start_cycle < 512) begin
        $display("ERROR page %0d: first decision taken %0d cycles after page_start",
                 page_count, first_accept_cycle - start_cycle);
        errors++;
      end
      if (full_rate != 0 && stalls != 0) begin
        $display("ERROR page %0d: %0d stall cycles at full rate", page_count, stalls);
        errors++;
      end

      // Collect the segment, then busy must fall.
      waited = 0;
      while (!last_seen && waited < 20000) begin
        @(negedge clk);
        waited++;
        if (dec_ready) begin
          $display("ERROR page %0d: dec_ready high after dec_last", page_count);
          errors++;
        end
      end
      if (!last_seen) begin
        $display("ERROR page %0d: no byte_last", page_count);
        errors++;
      end
      waited = 0;
      while (busy && waited < 10) begin
        @(negedge clk);
        waited++;
      end
      collecting = 1'b0;
      check_idle("after the last byte");

      $fwrite(result_file, "page %0d stalls %0d bytes", page_count, stalls);
      foreach (received[i]) $fwrite(result_file, " %02x", received[i]);
      $fwrite(result_file, "\n");
      page_count++;
    end

    $fclose(result_file);
    $display("bypass: forward %0d, same word %0d, write-back %0d, history %0d %0d",
             forward_count, same_word_count, entry_count, history_counts[0], history_counts[1]);
    $display("pages %0d errors %0d cycles %0d", page_count, errors, cycle);
    if (errors != 0) $fatal(1, "FAIL");
    $finish;
  end

endmodule
