// ============================================================================
// scan_control.sv  Scan-in lockup latches and scan-out muxes
// ============================================================================

module scan_control (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in_pad,
  input  logic [7:0] out_data_func,
  output logic [7:0] out_data_pad
);

  logic       scan_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] scan_out;
  logic [7:0] scan_out_gated;
  logic [7:0] scan_out_retimed;

  assign scan_shift = test_mode & scan_en;

  // The latch outputs and the ties are placeholders for the flow's chain
  // stitching: each latch feeds a chain head and each tie is replaced by the
  // chain's last flop, so both must survive synthesis without loads.
  //
  // The four shift groups are clocked up to three stagger steps after clk,
  // so each chain ends on a retiming flop on the undelayed clk. The scan-out
  // pins then switch at the same time for every group. The AND gate holds
  // the retiming flop at 0 outside shift, so it has no functional path.
  for (genvar chain = 0; chain < 8; chain++) begin : gen_chain
    (* keep *)
    lockup_latch u_lockup (
      .clk (clk),
      .d   (scan_in_pad[chain]),
      .q   (scan_in_held[chain])
    );

    (* keep *)
    sg13g2_tielo u_scan_tie (
      .L_LO (scan_out[chain])
    );

    (* keep *)
    sg13g2_and2_1 u_scan_gate (
      .A (scan_out[chain]),
      .B (scan_shift),
      .X (scan_out_gated[chain])
    );

    (* keep *)
    sg13g2_dfrbp_1 u_retime (
      .CLK     (clk),
      .D       (scan_out_gated[chain]),
      .RESET_B (1'b1),
      .Q       (scan_out_retimed[chain]),
      .Q_N     ()
    );

    (* keep *)
    sg13g2_mux2_2 u_scan_mux (
      .A0 (out_data_func[chain]),
      .A1 (scan_out_retimed[chain]),
      .S  (scan_shift),
      .X  (out_data_pad[chain])
    );
  end

endmodule
