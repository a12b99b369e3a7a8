// ============================================================================
// tb_mq_code_register.sv  Unit testbench of the MQ code register
// ============================================================================

`timescale 1ns / 1ps

module tb_mq_code_register;

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        page_init = 1'b0;
  logic        step_valid = 1'b0;
  logic [15:0] step_add = '0;
  logic [3:0]  step_shift = '0;
  logic        terminate_valid = 1'b0;
  logic [15:0] interval = 16'h8000;
  logic        emit_valid = 1'b0;
  logic [7:0]  emit_byte = '0;
  logic        emit_last = 1'b0;
  logic        executing;
  logic [3:0]  count;
  logic [7:0]  pending;
  logic [1:0]  out_count;
  logic [7:0]  out_first;
  logic [7:0]  out_second;
  logic        out_last;

  always #4.1665 clk = ~clk;

  mq_code_register dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .page_init       (page_init),
    .step_valid      (step_valid),
    .step_add        (step_add),
    .step_shift      (step_shift),
    .terminate_valid (terminate_valid),
    .interval        (interval),
    .emit_valid      (emit_valid),
    .emit_byte       (emit_byte),
    .emit_last       (emit_last),
    .executing       (executing),
    .count           (count),
    .pending         (pending),
    .out_count       (out_count),
    .out_first       (out_first),
    .out_second      (out_second),
    .out_last        (out_last)
  );

  // --------------------------------------------------------------------------
  // Output collection at falling edges
  // --------------------------------------------------------------------------
  int         errors = 0;
  logic [7:0] received [$];
  logic       last_seen = 1'b0;

  always @(negedge clk) begin
    if (out_count != 2'd0) begin
      if (last_seen) begin
        $display("ERROR: byte after the last one");
        errors++;
      end
      received.push_back(out_first);
      if (out_count == 2'd2) received.push_back(out_second);
      if (out_count == 2'd3) begin
        $display("ERROR: out_count 3");
        errors++;
      end
      if (out_last) last_seen = 1'b1;
    end else if (out_last) begin
      $display("ERROR: out_last without a byte");
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------
  // Page line: P <operations> <gap %>
  // S <add> <shift>     step
  // T <interval> 0      flush start
  // E <byte> <last>     emit
  initial begin
    string stimulus_name;
    string result_name;
    string kind;
    int    stimulus_file;
    int    result_file;
    int    operations;
    int    gap_percent;
    int    first_value;
    int    second_value;
    int    page_count = 0;
    int    fields;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus=");
    if (!$value$plusargs("result=%s", result_name)) $fatal(1, "no +result=");
    stimulus_file = $fopen(stimulus_name, "r");
    if (stimulus_file == 0) $fatal(1, "cannot open %s", stimulus_name);
    result_file = $fopen(result_name, "w");
    if (result_file == 0) $fatal(1, "cannot open %s", result_name);

    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      fields = $fscanf(stimulus_file, " P %d %d", operations, gap_percent);
      if (fields != 2) break;

      @(negedge clk);
      page_init = 1'b1;
      @(negedge clk);
      page_init = 1'b0;
      received.delete();
      last_seen = 1'b0;
      if (count != 4'd12 || pending != 8'd0) begin
        $display("ERROR page %0d: CT %0d B %02h after page_init", page_count, count, pending);
        errors++;
      end

      for (int i = 0; i < operations; i++) begin
        fields = $fscanf(stimulus_file, " %s %d %d", kind, first_value, second_value);
        if (fields != 3) $fatal(1, "bad operation line in page %0d", page_count);
        if (kind == "T") begin
          interval = 16'(first_value);
          terminate_valid = 1'b1;
        end else if (kind == "S") begin
          step_valid = 1'b1;
          step_add = 16'(first_value);
          step_shift = 4'(second_value);
        end else if (kind == "E") begin
          emit_valid = 1'b1;
          emit_byte = 8'(first_value);
          emit_last = second_value[0];
        end else begin
          $fatal(1, "bad operation '%s'", kind);
        end
        @(negedge clk);
        step_valid = 1'b0;
        terminate_valid = 1'b0;
        emit_valid = 1'b0;
        emit_last = 1'b0;
        while ($urandom_range(99) < gap_percent) @(negedge clk);
      end
      repeat (2) @(negedge clk);

      if (!last_seen) begin
        $display("ERROR page %0d: no last byte", page_count);
        errors++;
      end
      $fwrite(result_file, "page %0d bytes", page_count);
      foreach (received[i]) $fwrite(result_file, " %02x", received[i]);
      $fwrite(result_file, "\n");
      page_count++;
    end

    $fclose(result_file);
    $display("pages %0d errors %0d", page_count, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $finish;
  end

endmodule
