// ============================================================================
// mq_code_register.sv  MQ code register, byte-out and carry
// ============================================================================

module mq_code_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        page_init,
  input  logic        step_valid,
  input  logic [15:0] step_add,
  input  logic [3:0]  step_shift,
  input  logic        terminate_valid,
  input  logic [15:0] interval,
  input  logic        emit_valid,
  input  logic [7:0]  emit_byte,
  input  logic        emit_last,
  output logic        executing,
  output logic [3:0]  count,
  output logic [7:0]  pending,
  output logic [1:0]  out_count,
  output logic [1:0]  out_count_limit,
  output logic [7:0]  out_first,
  output logic [7:0]  out_second,
  output logic        out_last
);

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------
  logic        op_step;
  logic        op_terminate;
  logic        op_emit;
  logic [15:0] op_add;
  logic [3:0]  op_shift;
  logic [7:0]  op_byte;
  logic        op_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_step <= 1'b0;
      op_terminate <= 1'b0;
      op_emit <= 1'b0;
    end else if (page_init) begin
      op_step <= 1'b0;
      op_terminate <= 1'b0;
      op_emit <= 1'b0;
    end else begin
      op_step <= step_valid;
      op_terminate <= terminate_valid;
      op_emit <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_add <= step_add;
    op_shift <= step_shift;
    op_byte <= emit_byte;
    op_last <= emit_last;
  end

  assign executing = op_step | op_terminate | op_emit;

  // --------------------------------------------------------------------------
  // C with the previous byte-out applied
  // --------------------------------------------------------------------------
  // A byte-out clears the bits of C above the next byte's carry position. The
  // clear is held as a width and applied here, one cycle late, so the late
  // byte-out decision does not select all 28 bits of C. It only touches bits
  // 27:19, which reach the sum through the carry select and not the adder.
  logic [27:0] code_raw;
  logic [4:0]  keep;
  logic [27:0] code;

  always_comb begin
    code = code_raw;
    for (int bit_index = 19; bit_index < 28; bit_index++) begin
      if (5'(bit_index) >= keep) begin
        code[bit_index] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift plan from registers
  // --------------------------------------------------------------------------
  // A step shifts C by n (0 to 15) with CT between 1 and 12, so it passes at
  // most two byte-outs. The second one never sees a carry: the add comes
  // before the first shift, and the first byte-out leaves C below 2^20 with
  // at most 8 shifts to go. Everything here is ready long before the sum.
  logic       first_due;
  logic [4:0] remain;
  logic       second_due_seven;
  logic       second_due_eight;
  logic [3:0] count_none;
  logic [3:0] count_7;
  logic [3:0] count_8;
  logic [3:0] count_14;
  logic [3:0] count_15;
  logic [3:0] count_16;
  logic [4:0] keep_11;
  logic [4:0] keep_12;
  logic [4:0] keep_13;
  logic [4:0] keep_19;
  logic [4:0] keep_20;

  assign first_due = op_shift >= count;
  assign remain = {1'b0, op_shift} - {1'b0, count};
  assign second_due_seven = remain >= 5'd7;
  assign second_due_eight = remain >= 5'd8;

  assign count_none = count - op_shift;
  assign count_7 = 4'(5'd7 - remain);
  assign count_8 = 4'(5'd8 - remain);
  assign count_14 = 4'(5'd14 - remain);
  assign count_15 = 4'(5'd15 - remain);
  assign count_16 = 4'(5'd16 - remain);

  assign keep_11 = remain + 5'd11;
  assign keep_12 = remain + 5'd12;
  assign keep_13 = remain + 5'd13;
  assign keep_19 = remain + 5'd19;
  assign keep_20 = remain + 5'd20;

  // --------------------------------------------------------------------------
  // Sum and byte fields
  // --------------------------------------------------------------------------
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [11:0] code_high_incremented;
  logic [27:0] sum;
  logic [27:0] first_window;
  logic [27:0] second_window;
  logic        carry;
  logic        pending_ff;
  logic        pending_fe;
  logic        first_stuffed;
  logic [7:0]  first_byte;
  logic        second_due;
  logic        second_stuffed;
  logic [7:0]  second_byte;

  // The add only reaches the upper 12 bits as a carry, so they are selected
  // between C and C + 1, both ready from the register.
  mq_prefix_adder #(.WIDTH(16)) u_add (
    .a         (code[15:0]),
    .b         (op_add),
    .carry_in  (1'b0),
    .sum       (sum_low),
    .carry_out (sum_carry)
  );

  assign code_high_incremented = code[27:16] + 12'd1;
  assign sum = {sum_carry ? code_high_incremented : code[27:16], sum_low};

  assign first_window = sum << count;
  assign carry = first_window[27];
  assign pending_ff = pending == 8'hFF;
  assign pending_fe = pending == 8'hFE;

  // After 0xFF, or after a carry turns B into 0xFF, the next byte takes 7 bits.
  assign first_stuffed = pending_ff | (carry & pending_fe);
  assign first_byte = first_stuffed ? {pending_ff & carry, first_window[26:20]} : first_window[26:19];

  assign second_window = first_stuffed ? (sum << (5'(count) + 5'd7)) : (sum << (5'(count) + 5'd8));
  assign second_due = first_due & (first_stuffed ? second_due_seven : second_due_eight);
  assign second_stuffed = first_byte == 8'hFF;
  assign second_byte = second_stuffed ? {1'b0, second_window[26:20]} : second_window[26:19];

  // --------------------------------------------------------------------------
  // Next CT, B and C width
  // --------------------------------------------------------------------------
  logic [3:0] count_step;
  logic [7:0] pending_step;
  logic [4:0] keep_step;

  always_comb begin
    if (second_due) begin
      if (first_stuffed) begin
        count_step = second_stuffed ? count_14 : count_15;
        keep_step = second_stuffed ? keep_13 : keep_12;
      end else begin
        count_step = second_stuffed ? count_15 : count_16;
        keep_step = second_stuffed ? keep_12 : keep_11;
      end
      pending_step = second_byte;
    end else if (first_due) begin
      count_step = first_stuffed ? count_7 : count_8;
      keep_step = first_stuffed ? keep_20 : keep_19;
      pending_step = first_byte;
    end else begin
      count_step = count_none;
      keep_step = 5'd28;
      pending_step = pending;
    end
  end

  // --------------------------------------------------------------------------
  // Emitted bytes
  // --------------------------------------------------------------------------
  // The first emit of a page is the byte before the segment and is dropped.
  logic       first_done;
  logic [7:0] first_emit;
  logic [1:0] raw_count;
  logic [7:0] raw_first;
  logic       drop;

  assign first_emit = (carry & !pending_ff) ? pending + 8'd1 : pending;

  always_comb begin
    if (op_emit) begin
      raw_count = 2'd1;
      raw_first = op_byte;
    end else if (op_step) begin
      raw_count = {1'b0, first_due} + {1'b0, second_due};
      raw_first = first_emit;
    end else begin
      raw_count = 2'd0;
      raw_first = first_emit;
    end
  end

  assign drop = !first_done && raw_count != 2'd0;
  assign out_count = raw_count - {1'b0, drop};
  assign out_first = drop ? first_byte : raw_first;
  assign out_second = first_byte;
  assign out_last = op_emit & op_last;

  // Upper bound of out_count from the registers alone, for the space check.
  always_comb begin
    if (op_emit) begin
      out_count_limit = 2'd1;
    end else if (op_step && first_due) begin
      out_count_limit = second_due_seven ? 2'd2 : 2'd1;
    end else begin
      out_count_limit = 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // FLUSH start: C | 0xFFFF >= C + A reduces to ~C[15:0] >= A.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_raw <= '0;
      keep <= 5'd28;
      count <= 4'd12;
      pending <= 8'd0;
      first_done <= 1'b0;
    end else if (page_init) begin
      code_raw <= '0;
      keep <= 5'd28;
      count <= 4'd12;
      pending <= 8'd0;
      first_done <= 1'b0;
    end else begin
      if (op_step) begin
        code_raw <= sum << op_shift;
        keep <= keep_step;
        count <= count_step;
        pending <= pending_step;
      end else if (op_terminate) begin
        code_raw <= {code[27:16], (~code[15:0] >= interval) ? 16'h7FFF : 16'hFFFF};
        keep <= 5'd28;
      end
      if (raw_count != 2'd0) begin
        first_done <= 1'b1;
      end
    end
  end

endmodule
