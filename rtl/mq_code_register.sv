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

  // The code register holds C << CT, which a shift without a byte-out leaves
  // unchanged, so a step adds Qe << CT and a byte-out reads fixed bits and
  // masks and shifts C by fixed amounts. That shift is chosen last in the
  // cycle, so it is kept as a one-hot choice beside the raw sum, and the next
  // step adds all candidate pairs in parallel and picks one sum.

  // --------------------------------------------------------------------------
  // Byte-out shifts
  // --------------------------------------------------------------------------
  // Total shift of C after a step: none, one byte-out of 7 or 8 bits, or two
  // of 14, 15 or 16 bits together. C keeps only the bits below the carry
  // position of the next byte.
  localparam int SHIFTS = 6;

  localparam int SHIFT_0  = 0;
  localparam int SHIFT_7  = 1;
  localparam int SHIFT_8  = 2;
  localparam int SHIFT_14 = 3;
  localparam int SHIFT_15 = 4;
  localparam int SHIFT_16 = 5;

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------
  logic        op_step;
  logic        op_terminate;
  logic        op_emit;
  logic [3:0]  op_shift;
  logic [7:0]  op_byte;
  logic        op_last;
  logic [43:0] op_addend;
  logic [43:0] addend_wide;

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
    op_shift <= step_shift;
    op_byte <= emit_byte;
    op_last <= emit_last;
    op_addend <= addend_wide;
  end

  assign executing = op_step | op_terminate | op_emit;

  // --------------------------------------------------------------------------
  // Code register
  // --------------------------------------------------------------------------
  logic [27:0]       code_raw;
  logic [SHIFTS-1:0] code_shift;
  logic [27:0]       code;

  // Copy of CT for the flush shifters and the space bound, so that they do
  // not load the step loop. It is held inverted because synthesis merges
  // identical registers.
  logic [3:0]        count_inverted;
  logic [3:0]        count_copy;

  assign count_copy = ~count_inverted;

  // C with its pending shift applied, and the addend that the same shift
  // selects. A byte-out shift of s bits leaves CT at count_none + 16 - s,
  // which is the wide addend shifted right by s.
  logic [27:0] code_candidate   [SHIFTS];
  logic [27:0] addend_candidate [SHIFTS];

  assign code_candidate[SHIFT_0]  = code_raw;
  assign code_candidate[SHIFT_7]  = {1'b0, code_raw[19:0], 7'd0};
  assign code_candidate[SHIFT_8]  = {1'b0, code_raw[18:0], 8'd0};
  assign code_candidate[SHIFT_14] = {1'b0, code_raw[12:0], 14'd0};
  assign code_candidate[SHIFT_15] = {1'b0, code_raw[11:0], 15'd0};
  assign code_candidate[SHIFT_16] = {1'b0, code_raw[10:0], 16'd0};

  assign addend_candidate[SHIFT_0]  = op_addend[43:16];
  assign addend_candidate[SHIFT_7]  = op_addend[36:9];
  assign addend_candidate[SHIFT_8]  = op_addend[35:8];
  assign addend_candidate[SHIFT_14] = op_addend[29:2];
  assign addend_candidate[SHIFT_15] = op_addend[28:1];
  assign addend_candidate[SHIFT_16] = op_addend[27:0];

  always_comb begin
    code = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      code = code | ({28{code_shift[shift]}} & code_candidate[shift]);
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

  // --------------------------------------------------------------------------
  // Sum and byte fields
  // --------------------------------------------------------------------------
  logic [27:0] window;
  logic        carry;
  logic        pending_ff;
  logic        pending_fe;

  // A byte-out shift of s bits leaves the low s bits of C at 0, so the add
  // for that shift covers bits 27 to s only.
  localparam int SHIFT_BITS [SHIFTS] = '{0, 7, 8, 14, 15, 16};

  logic [27:0] sum_candidate [SHIFTS];

  for (genvar shift = 0; shift < SHIFTS; shift++) begin : g_add
    localparam int LOW = SHIFT_BITS[shift];

    mq_prefix_adder #(.WIDTH(28 - LOW)) u_add (
      .a         (code_candidate[shift][27:LOW]),
      .b         (addend_candidate[shift][27:LOW]),
      .carry_in  (1'b0),
      .sum       (sum_candidate[shift][27:LOW]),
      .carry_out ()
    );

    if (LOW > 0) begin : g_low
      assign sum_candidate[shift][LOW-1:0] = addend_candidate[shift][LOW-1:0];
    end
  end

  always_comb begin
    window = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      window = window | ({28{code_shift[shift]}} & sum_candidate[shift]);
    end
  end

  assign carry = window[27];
  assign pending_ff = pending == 8'hFF;
  assign pending_fe = pending == 8'hFE;

  // --------------------------------------------------------------------------
  // Byte-outs for both values of the carry
  // --------------------------------------------------------------------------
  // The carry is the last bit of the sum. Everything that depends on it is
  // formed for both of its values and chosen by it at the end.
  logic              stuffed_if [2];
  logic [7:0]        first_byte_if [2];
  logic [7:0]        second_byte_if [2];
  logic              second_due_if [2];
  logic              second_stuffed_if [2];
  logic [3:0]        count_step_if [2];
  logic [7:0]        pending_step_if [2];
  logic [SHIFTS-1:0] shift_step_if [2];

  for (genvar value = 0; value < 2; value++) begin : g_carry
    logic [27:0] second_window;

    // After 0xFF, or after a carry turns B into 0xFF, the next byte takes 7 bits.
    assign stuffed_if[value]        = pending_ff | (value[0] & pending_fe);
    assign first_byte_if[value]     = stuffed_if[value] ? {pending_ff & value[0], window[26:20]} : window[26:19];
    assign second_window            = stuffed_if[value] ? {1'b0, window[19:0], 7'd0} : {1'b0, window[18:0], 8'd0};
    assign second_due_if[value]     = first_due & (stuffed_if[value] ? second_due_seven : second_due_eight);
    assign second_stuffed_if[value] = first_byte_if[value] == 8'hFF;
    assign second_byte_if[value]    = second_stuffed_if[value] ? {1'b0, second_window[26:20]} : second_window[26:19];

    always_comb begin
      shift_step_if[value] = '0;
      if (second_due_if[value]) begin
        if (stuffed_if[value] && second_stuffed_if[value]) begin
          count_step_if[value] = count_14;
          shift_step_if[value][SHIFT_14] = 1'b1;
        end else if (stuffed_if[value] || second_stuffed_if[value]) begin
          count_step_if[value] = count_15;
          shift_step_if[value][SHIFT_15] = 1'b1;
        end else begin
          count_step_if[value] = count_16;
          shift_step_if[value][SHIFT_16] = 1'b1;
        end
        pending_step_if[value] = second_byte_if[value];
      end else if (first_due) begin
        if (stuffed_if[value]) begin
          count_step_if[value] = count_7;
          shift_step_if[value][SHIFT_7] = 1'b1;
        end else begin
          count_step_if[value] = count_8;
          shift_step_if[value][SHIFT_8] = 1'b1;
        end
        pending_step_if[value] = first_byte_if[value];
      end else begin
        count_step_if[value] = count_none;
        shift_step_if[value][SHIFT_0] = 1'b1;
        pending_step_if[value] = pending;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next CT, B and shift choice
  // --------------------------------------------------------------------------
  logic [7:0]        first_byte;
  logic [3:0]        count_step;
  logic [7:0]        pending_step;
  logic [SHIFTS-1:0] shift_step;

  assign first_byte   = first_byte_if[carry];
  assign count_step   = count_step_if[carry];
  assign pending_step = pending_step_if[carry];
  assign shift_step   = shift_step_if[carry];

  // --------------------------------------------------------------------------
  // Addend of the next operation
  // --------------------------------------------------------------------------
  // The next step adds step_add << CT with the CT that this operation leaves.
  // After a step every candidate CT is count_none plus a constant (count_16
  // is count_none + 16), so one shift by count_none + 16 covers them all.
  // Without a step CT stays and the pending shift is applied, which is the
  // same shift with n = 0 and no byte-out.
  logic [4:0] shift_wide;

  assign shift_wide  = 5'd16 + {1'b0, count} - (op_step ? {1'b0, op_shift} : 5'd0);
  assign addend_wide = {28'd0, step_add} << shift_wide;

  // --------------------------------------------------------------------------
  // Flush start
  // --------------------------------------------------------------------------
  // C | 0xFFFF >= C + A reduces to ~C[15:0] >= A. In the aligned register the
  // low 16 bits of C sit at bit CT.
  logic [27:0] code_low_aligned;
  logic [15:0] code_low;
  logic        terminate_keep;
  logic [27:0] code_terminated;

  assign code_low_aligned = code >> count_copy;
  assign code_low = code_low_aligned[15:0];
  assign terminate_keep = ~code_low >= interval;
  assign code_terminated = (code | ({12'd0, 16'hFFFF} << count_copy))
                         & ~({12'd0, terminate_keep, 15'd0} << count_copy);

  // --------------------------------------------------------------------------
  // Emitted bytes
  // --------------------------------------------------------------------------
  // The first emit of a page is the byte before the segment and is dropped.
  // Like the byte-outs, the bytes are formed for both values of the carry.
  logic       first_done;
  logic       drop;
  logic [7:0] first_emit_if [2];
  logic [1:0] raw_count_if [2];
  logic [1:0] out_count_if [2];
  logic [7:0] out_first_if [2];

  assign drop = !first_done && (op_emit || (op_step && first_due));

  assign first_emit_if[0] = pending;
  assign first_emit_if[1] = pending_ff ? pending : pending + 8'd1;

  for (genvar value = 0; value < 2; value++) begin : g_emit
    always_comb begin
      if (op_emit) begin
        raw_count_if[value] = 2'd1;
      end else if (op_step) begin
        raw_count_if[value] = {1'b0, first_due} + {1'b0, second_due_if[value]};
      end else begin
        raw_count_if[value] = 2'd0;
      end
    end

    assign out_count_if[value] = raw_count_if[value] - {1'b0, drop};
    assign out_first_if[value] = drop ? first_byte_if[value] : (op_emit ? op_byte : first_emit_if[value]);
  end

  assign out_count  = out_count_if[carry];
  assign out_first  = out_first_if[carry];
  assign out_second = first_byte;
  assign out_last   = op_emit & op_last;

  // Upper bound of out_count from the registers alone, for the space check.
  logic       limit_due;
  logic [4:0] limit_remain;

  assign limit_due    = op_shift >= count_copy;
  assign limit_remain = {1'b0, op_shift} - {1'b0, count_copy};

  always_comb begin
    if (op_emit) begin
      out_count_limit = 2'd1;
    end else if (op_step && limit_due) begin
      out_count_limit = (limit_remain >= 5'd7) ? 2'd2 : 2'd1;
    end else begin
      out_count_limit = 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_raw <= '0;
      code_shift <= SHIFTS'(1) << SHIFT_0;
      count <= 4'd12;
      count_inverted <= ~4'd12;
      pending <= 8'd0;
      first_done <= 1'b0;
    end else if (page_init) begin
      code_raw <= '0;
      code_shift <= SHIFTS'(1) << SHIFT_0;
      count <= 4'd12;
      count_inverted <= ~4'd12;
      pending <= 8'd0;
      first_done <= 1'b0;
    end else begin
      if (op_step) begin
        code_raw <= window;
        code_shift <= shift_step;
        count <= count_step;
        count_inverted <= ~count_step;
        pending <= pending_step;
      end else if (op_terminate) begin
        code_raw <= code_terminated;
        code_shift <= SHIFTS'(1) << SHIFT_0;
      end else begin
        code_raw <= code;
        code_shift <= SHIFTS'(1) << SHIFT_0;
      end
      if (op_emit || (op_step && first_due)) begin
        first_done <= 1'b1;
      end
    end
  end

endmodule
