// ============================================================================
// mq_coder.sv  MQ arithmetic coder, one decision per cycle
// ============================================================================

module mq_coder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       shift_mode,
  input  logic       page_start,
  output logic       busy,
  input  logic       dec_valid,
  output logic       dec_ready,
  input  logic [9:0] dec_context,
  input  logic       dec_bit,
  input  logic       dec_last,
  output logic       byte_valid,
  input  logic       byte_ready,
  output logic [7:0] byte_data,
  output logic       byte_last
);

  // --------------------------------------------------------------------------
  // Page phases
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_CODE,
    PHASE_FLUSH,
    PHASE_DRAIN
  } phase_t;

  typedef enum logic [2:0] {
    FLUSH_TERMINATE,
    FLUSH_FIRST_SHIFT,
    FLUSH_SECOND_SHIFT,
    FLUSH_PENDING,
    FLUSH_MARKER_FF,
    FLUSH_MARKER_AC
  } flush_step_t;

  phase_t      phase;
  phase_t      phase_next;
  flush_step_t flush_step;
  logic [8:0]  clear_address;
  logic        accept;
  logic        flush_launch;
  logic [2:0]  in_flight;
  logic [2:0]  in_flight_next;
  logic        space;
  logic        space_next;

  assign accept = dec_valid & dec_ready;

  // Each flush operation waits until the one before it has left the code
  // register, so it sees the final C, CT and B.
  assign flush_launch = phase == PHASE_FLUSH && in_flight == 3'd0 && space;

  // --------------------------------------------------------------------------
  // Stage 1: accepted decision, addresses the state read
  // --------------------------------------------------------------------------
  logic       s1_valid;
  logic [9:0] s1_context;
  logic       s1_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept & !page_start;
    end
  end

  always_ff @(posedge clk) begin
    s1_context <= dec_context;
    s1_bit <= dec_bit;
  end

  // --------------------------------------------------------------------------
  // Stage 2: state read
  // --------------------------------------------------------------------------
  logic        s2_valid;
  logic [9:0]  s2_context;
  logic        s2_bit;
  logic [15:0] read_data;
  logic [15:0] state_word;

  logic        write_enable;
  logic [8:0]  write_address;
  logic [15:0] write_word;
  logic [15:0] write_mask;

  sram_2p_512x16 u_context_state (
    .read_clk     (clk),
    .read_enable  (s1_valid),
    .read_addr    (s1_context[9:1]),
    .rdata        (read_data),
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .wdata        (write_word),
    .wmask        (write_mask),
    .shift_mode   (shift_mode)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & !page_start;
    end
  end

  always_ff @(posedge clk) begin
    s2_context <= s1_context;
    s2_bit <= s1_bit;
  end

  // Read data capture, no logic in front.
  always_ff @(posedge clk) begin
    state_word <= read_data;
  end

  // --------------------------------------------------------------------------
  // Stage 3: bypass and probability lookup
  // --------------------------------------------------------------------------
  // A word written at or after the edge that sampled the read is not in the
  // read data: the write-back register (written at the next edge) and the two
  // writes before it. The newest matching copy wins. The decision now in
  // stage 4 is handled there, by forwarding. All matches are compared one
  // stage early, against the registers that will hold those words in stage 3.
  logic        s3_valid;
  logic [9:0]  s3_context;
  logic        s3_bit;
  logic        entry_valid;
  logic        history_valid [2];
  logic [8:0]  history_address [2];
  logic [15:0] history_word [2];
  logic [15:0] s3_word;
  logic [7:0]  s3_state;
  logic        s3_forward;
  logic        s3_same_word;
  logic        s3_hit_entry;
  logic        s3_hit_history [2];
  logic [15:0] s3_qe;

  logic        s4_valid;
  logic [9:0]  s4_context;
  logic [15:0] s4_word;
  logic        s4_same_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & !page_start;
    end
  end

  always_ff @(posedge clk) begin
    s3_context <= s2_context;
    s3_bit <= s2_bit;
    s3_hit_entry <= s4_valid && s4_context[9:1] == s2_context[9:1];
    s3_hit_history[0] <= entry_valid && write_address == s2_context[9:1];
    s3_hit_history[1] <= history_valid[0] && history_address[0] == s2_context[9:1];
    s3_forward <= s3_valid && s3_context == s2_context;
    s3_same_word <= s3_valid && s3_context[9:1] == s2_context[9:1];
  end

  always_comb begin
    if (s3_hit_entry) begin
      s3_word = write_word;
    end else if (s3_hit_history[0]) begin
      s3_word = history_word[0];
    end else if (s3_hit_history[1]) begin
      s3_word = history_word[1];
    end else begin
      s3_word = state_word;
    end
  end

  assign s3_state = s3_context[0] ? s3_word[15:8] : s3_word[7:0];

  mq_probability_table u_probability (
    .index          (s3_state[5:0]),
    .qe             (s3_qe),
    .next_mps_index (),
    .next_lps_index (),
    .switch_mps     ()
  );

  // --------------------------------------------------------------------------
  // Stage 4: interval and state update
  // --------------------------------------------------------------------------
  logic [5:0]  next_index;
  logic        next_mps;
  logic        state_changed;
  logic [15:0] step_add;
  logic [3:0]  step_shift;
  logic [15:0] interval;

  mq_interval u_interval (
    .clk            (clk),
    .rst_n          (rst_n),
    .page_init      (page_start),
    .load_valid     (s3_valid),
    .load_bit       (s3_bit),
    .load_forward   (s3_forward),
    .load_index     (s3_state[5:0]),
    .load_mps       (s3_state[6]),
    .load_qe        (s3_qe),
    .decision_valid (s4_valid),
    .next_index     (next_index),
    .next_mps       (next_mps),
    .state_changed  (state_changed),
    .step_add       (step_add),
    .step_shift     (step_shift),
    .interval       (interval)
  );

  always_ff @(posedge clk) begin
    s4_context <= s3_context;
    s4_word <= s3_word;
    s4_same_word <= s3_same_word;
  end

  // The decision just before, if on the same word, wrote its result into the
  // write-back register at this edge, so its copy of the pair is the newer one.
  logic [15:0] base_word;
  logic [7:0]  new_state;
  logic [15:0] new_word;

  assign base_word = s4_same_word ? write_word : s4_word;
  assign new_state = {1'b0, next_mps, next_index};
  assign new_word = s4_context[0] ? {new_state, base_word[7:0]} : {base_word[15:8], new_state};

  // --------------------------------------------------------------------------
  // Write-back register and write history
  // --------------------------------------------------------------------------
  // Every decision leaves its whole word here for the bypass, but only a
  // changed state is written, and only its byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      entry_valid <= 1'b0;
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else if (page_start) begin
      write_enable <= 1'b0;
      entry_valid <= 1'b0;
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      write_enable <= phase == PHASE_CLEAR || (s4_valid && state_changed);
      entry_valid <= s4_valid;
      history_valid[0] <= entry_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CLEAR) begin
      write_address <= clear_address;
      write_word <= 16'd0;
      write_mask <= 16'hFFFF;
    end else begin
      write_address <= s4_context[9:1];
      write_word <= new_word;
      write_mask <= s4_context[0] ? 16'hFF00 : 16'h00FF;
    end
    history_address[0] <= write_address;
    history_word[0] <= write_word;
    history_address[1] <= history_address[0];
    history_word[1] <= history_word[0];
  end

  // --------------------------------------------------------------------------
  // Code register and flush operations
  // --------------------------------------------------------------------------
  logic        code_step_valid;
  logic [15:0] code_step_add;
  logic [3:0]  code_step_shift;
  logic        terminate_valid;
  logic        emit_valid;
  logic [7:0]  emit_byte;
  logic        emit_last;
  logic        executing;
  logic [3:0]  count;
  logic [7:0]  pending;
  logic [1:0]  out_count;
  logic [1:0]  out_count_limit;
  logic [7:0]  out_first;
  logic [7:0]  out_second;
  logic        out_last;

  // FLUSH shifts C by CT and passes one byte-out, which is a step with no add.
  always_comb begin
    code_step_valid = s4_valid;
    code_step_add = step_add;
    code_step_shift = step_shift;
    terminate_valid = 1'b0;
    emit_valid = 1'b0;
    emit_byte = pending;
    emit_last = 1'b0;
    if (flush_launch) begin
      case (flush_step)
        FLUSH_TERMINATE: begin
          terminate_valid = 1'b1;
        end
        FLUSH_FIRST_SHIFT, FLUSH_SECOND_SHIFT: begin
          code_step_valid = 1'b1;
          code_step_add = 16'd0;
          code_step_shift = count;
        end
        FLUSH_PENDING: begin
          emit_valid = 1'b1;
        end
        FLUSH_MARKER_FF: begin
          emit_valid = 1'b1;
          emit_byte = 8'hFF;
        end
        default: begin
          emit_valid = 1'b1;
          emit_byte = 8'hAC;
          emit_last = 1'b1;
        end
      endcase
    end
  end

  mq_code_register u_code_register (
    .clk             (clk),
    .rst_n           (rst_n),
    .page_init       (page_start),
    .step_valid      (code_step_valid),
    .step_add        (code_step_add),
    .step_shift      (code_step_shift),
    .terminate_valid (terminate_valid),
    .interval        (interval),
    .emit_valid      (emit_valid),
    .emit_byte       (emit_byte),
    .emit_last       (emit_last),
    .executing       (executing),
    .count           (count),
    .pending         (pending),
    .out_count       (out_count),
    .out_count_limit (out_count_limit),
    .out_first       (out_first),
    .out_second      (out_second),
    .out_last        (out_last)
  );

  // --------------------------------------------------------------------------
  // Emitted byte register and output FIFO
  // --------------------------------------------------------------------------
  // The byte-out decision comes late in the cycle and would select the write
  // slots of all 16 entries, so the emitted bytes are registered first.
  logic [1:0] emit_count;
  logic [8:0] emit_first;
  logic [8:0] emit_second;
  logic [8:0] read_word;
  logic [4:0] level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_count <= 2'd0;
    end else if (page_start) begin
      emit_count <= 2'd0;
    end else begin
      emit_count <= out_count;
    end
  end

  always_ff @(posedge clk) begin
    emit_first <= {out_last, out_first};
    emit_second <= {1'b0, out_second};
  end

  mq_byte_fifo u_byte_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (page_start),
    .write_count  (emit_count),
    .write_first  (emit_first),
    .write_second (emit_second),
    .read         (byte_valid & byte_ready),
    .read_valid   (byte_valid),
    .read_word    (read_word),
    .level        (level)
  );

  // The FIFO entries have no reset, so byte_last is held low without a byte.
  assign byte_data = read_word[7:0];
  assign byte_last = read_word[8] & byte_valid;

  // --------------------------------------------------------------------------
  // Output space
  // --------------------------------------------------------------------------
  // Every operation between acceptance and the code register holds two FIFO
  // slots, and one more operation must fit because dec_ready is registered.
  // The bytes of the operation in the code register count at their upper
  // bound, which does not wait for the byte-out.
  logic [5:0] level_limit;

  assign in_flight_next = in_flight + {2'd0, accept | flush_launch} - {2'd0, executing};
  assign level_limit = {1'b0, level} + {4'd0, emit_count} + {4'd0, out_count_limit}
      - {5'd0, byte_valid & byte_ready};
  assign space_next = level_limit + {2'd0, in_flight_next, 1'b0} <= 6'd14;

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------
  always_comb begin
    phase_next = phase;
    if (page_start) begin
      phase_next = PHASE_CLEAR;
    end else begin
      case (phase)
        PHASE_CLEAR: begin
          if (clear_address == 9'd511) begin
            phase_next = PHASE_CODE;
          end
        end
        PHASE_CODE: begin
          if (accept && dec_last) begin
            phase_next = PHASE_FLUSH;
          end
        end
        PHASE_FLUSH: begin
          if (flush_launch && flush_step == FLUSH_MARKER_AC) begin
            phase_next = PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (in_flight == 3'd0 && emit_count == 2'd0 && !byte_valid) begin
            phase_next = PHASE_IDLE;
          end
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      flush_step <= FLUSH_TERMINATE;
      clear_address <= 9'd0;
      in_flight <= 3'd0;
      space <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      phase <= phase_next;
      space <= space_next;
      dec_ready <= phase_next == PHASE_CODE && space_next;
      if (page_start) begin
        flush_step <= FLUSH_TERMINATE;
        clear_address <= 9'd0;
        in_flight <= 3'd0;
      end else begin
        in_flight <= in_flight_next;
        if (phase == PHASE_CLEAR) begin
          clear_address <= clear_address + 9'd1;
        end
        // A final B of 0xFF is the marker's first byte
        if (flush_launch && flush_step == FLUSH_PENDING && pending == 8'hFF) begin
          flush_step <= FLUSH_MARKER_AC;
        end else if (flush_launch) begin
          flush_step <= flush_step_t'(flush_step + 3'd1);
        end
      end
    end
  end

  assign busy = phase != PHASE_IDLE;

endmodule
