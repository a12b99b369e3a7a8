// ============================================================================
// mq_interval.sv  MQ interval register and context state update
// ============================================================================

module mq_interval (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        page_init,
  input  logic        load_valid,
  input  logic        load_bit,
  input  logic        load_forward,
  input  logic [5:0]  load_index,
  input  logic        load_mps,
  input  logic [15:0] load_qe,
  output logic        decision_valid,
  output logic [5:0]  next_index,
  output logic        next_mps,
  output logic        state_changed,
  output logic [15:0] step_add,
  output logic [3:0]  step_shift,
  output logic [15:0] interval
);

  // --------------------------------------------------------------------------
  // Decision registers
  // --------------------------------------------------------------------------
  // lps is registered already resolved against the MPS, and Qe already
  // looked up. A decision on the context coded just before takes that
  // decision's new state, which is known only late in the cycle. Only Qe and
  // the MPS are chosen before the edge; the index is kept as its three
  // candidates and a choice, and picked after the edge, because it is needed
  // only for table lookups that have time.
  logic        lps;
  logic        mps;
  logic [15:0] qe;
  logic [5:0]  index_kept;
  logic [5:0]  index_lps;
  logic [5:0]  index_mps;
  logic        choose_lps;
  logic        choose_mps;

  logic [5:0]  index;

  assign index = choose_lps ? index_lps : (choose_mps ? index_mps : index_kept);

  // --------------------------------------------------------------------------
  // Table lookups
  // --------------------------------------------------------------------------
  logic [5:0]  next_mps_index;
  logic [5:0]  next_lps_index;
  logic        switch_mps;
  logic [15:0] qe_after_mps;
  logic [15:0] qe_after_lps;

  mq_probability_table u_state (
    .index          (index),
    .qe             (),
    .next_mps_index (next_mps_index),
    .next_lps_index (next_lps_index),
    .switch_mps     (switch_mps)
  );

  mq_probability_table u_after_lps (
    .index          (next_lps_index),
    .qe             (qe_after_lps),
    .next_mps_index (),
    .next_lps_index (),
    .switch_mps     ()
  );

  mq_probability_table u_after_mps (
    .index          (next_mps_index),
    .qe             (qe_after_mps),
    .next_mps_index (),
    .next_lps_index (),
    .switch_mps     ()
  );

  // --------------------------------------------------------------------------
  // Interval subtract and compares
  // --------------------------------------------------------------------------
  logic [15:0] difference;
  logic        mps_renorm;
  logic        exchange;
  logic        fits_once;
  logic        fits_twice;

  mq_prefix_adder #(.WIDTH(16)) u_subtract (
    .a         (interval),
    .b         (~qe),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out ()
  );

  // A is at least 0x8000 and Qe below 0x8000, so A - Qe < 0x8000 is
  // A[14:0] < Qe, and A - Qe < Qe is A < 2 Qe. Both are carries of their own
  // adders beside the subtract.
  mq_prefix_adder #(.WIDTH(15)) u_compare_once (
    .a         (interval[14:0]),
    .b         (~qe[14:0]),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (fits_once)
  );

  mq_prefix_adder #(.WIDTH(17)) u_compare_twice (
    .a         ({1'b0, interval}),
    .b         (~{qe, 1'b0}),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (fits_twice)
  );

  assign mps_renorm = !fits_once;
  assign exchange = !fits_twice;

  // --------------------------------------------------------------------------
  // Normalization of A - Qe
  // --------------------------------------------------------------------------
  logic [3:0]  difference_shift;
  logic [15:0] difference_normalized;

  always_comb begin
    difference_shift = 4'd15;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (difference[bit_index]) begin
        difference_shift = 4'(15 - bit_index);
      end
    end
  end

  assign difference_normalized = difference << difference_shift;

  // Qe normalized, the new interval after an LPS without exchange
  logic [3:0]  lps_shift;
  logic [15:0] lps_interval;

  always_comb begin
    lps_shift = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (qe[bit_index]) begin
        lps_shift = 4'(15 - bit_index);
      end
    end
  end

  assign lps_interval = qe << lps_shift;

  // --------------------------------------------------------------------------
  // New interval and code register step
  // --------------------------------------------------------------------------
  // The MPS path shifts at most once because max(A - Qe, Qe) >= 0x4000.
  logic [15:0] interval_next;

  always_comb begin
    if (lps && exchange) begin
      interval_next = difference_normalized;
      step_shift = difference_shift;
    end else if (lps) begin
      interval_next = lps_interval;
      step_shift = lps_shift;
    end else if (mps_renorm && exchange) begin
      interval_next = {qe[14:0], 1'b0};
      step_shift = 4'd1;
    end else if (mps_renorm) begin
      interval_next = {difference[14:0], 1'b0};
      step_shift = 4'd1;
    end else begin
      interval_next = difference;
      step_shift = 4'd0;
    end
  end

  // C gets Qe added on the MPS path unless the halves were exchanged, and on
  // the LPS path only when they were.
  assign step_add = (lps == exchange) ? qe : 16'd0;

  // --------------------------------------------------------------------------
  // Context state update
  // --------------------------------------------------------------------------
  logic [15:0] next_qe;

  assign state_changed = lps | mps_renorm;
  assign next_index = lps ? next_lps_index : (mps_renorm ? next_mps_index : index);
  assign next_mps = mps ^ (lps & switch_mps);
  assign next_qe = lps ? qe_after_lps : (mps_renorm ? qe_after_mps : qe);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      interval <= 16'h8000;
    end else if (page_init) begin
      decision_valid <= 1'b0;
      interval <= 16'h8000;
    end else begin
      decision_valid <= load_valid;
      if (decision_valid) begin
        interval <= interval_next;
      end
    end
  end

  // A decision on the context that is being coded now takes its state from
  // this cycle's update instead of the read, which is one cycle too old.
  always_ff @(posedge clk) begin
    if (load_forward) begin
      lps <= load_bit ^ next_mps;
      mps <= next_mps;
      qe <= next_qe;
      index_kept <= index;
      index_lps <= next_lps_index;
      index_mps <= next_mps_index;
    end else begin
      lps <= load_bit ^ load_mps;
      mps <= load_mps;
      qe <= load_qe;
      index_kept <= load_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_lps <= 1'b0;
      choose_mps <= 1'b0;
    end else begin
      choose_lps <= load_forward & lps;
      choose_mps <= load_forward & ~lps & mps_renorm;
    end
  end

endmodule
