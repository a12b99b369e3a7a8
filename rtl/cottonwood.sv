// ============================================================================
// cottonwood.sv  Chip top with pad ring and core
// ============================================================================

module cottonwood (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq,
  input  logic        pix_clk,
  input  logic [11:0] pix_data,
  input  logic        pix_tag,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic        clk_p2c;
  logic        rst_n_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic        irq_c2p;
  logic        pix_clk_p2c;
  logic [11:0] pix_data_p2c;
  logic        pix_tag_p2c;
  logic        pix_valid_p2c;
  logic        pix_ready_c2p;
  logic        out_clk_c2p;
  logic [7:0]  out_data_c2p;
  logic        out_valid_c2p;
  logic        out_ready_p2c;

  // ==========================================================================
  // Signal pads
  // ==========================================================================

  // Pad supply pins are left open here and joined by the flow's global
  // connections.
  /* verilator lint_off PINMISSING */

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_c2p)
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad (pix_clk),
    .p2c (pix_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_pix_data_0 (
    .pad (pix_data[0]),
    .p2c (pix_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_pix_data_1 (
    .pad (pix_data[1]),
    .p2c (pix_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_pix_data_2 (
    .pad (pix_data[2]),
    .p2c (pix_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_pix_data_3 (
    .pad (pix_data[3]),
    .p2c (pix_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_pix_data_4 (
    .pad (pix_data[4]),
    .p2c (pix_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_pix_data_5 (
    .pad (pix_data[5]),
    .p2c (pix_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_pix_data_6 (
    .pad (pix_data[6]),
    .p2c (pix_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_pix_data_7 (
    .pad (pix_data[7]),
    .p2c (pix_data_p2c[7])
  );

  sg13g2_IOPadIn u_pad_pix_data_8 (
    .pad (pix_data[8]),
    .p2c (pix_data_p2c[8])
  );

  sg13g2_IOPadIn u_pad_pix_data_9 (
    .pad (pix_data[9]),
    .p2c (pix_data_p2c[9])
  );

  sg13g2_IOPadIn u_pad_pix_data_10 (
    .pad (pix_data[10]),
    .p2c (pix_data_p2c[10])
  );

  sg13g2_IOPadIn u_pad_pix_data_11 (
    .pad (pix_data[11]),
    .p2c (pix_data_p2c[11])
  );

  sg13g2_IOPadIn u_pad_pix_tag (
    .pad (pix_tag),
    .p2c (pix_tag_p2c)
  );

  sg13g2_IOPadIn u_pad_pix_valid (
    .pad (pix_valid),
    .p2c (pix_valid_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_pix_ready (
    .pad (pix_ready),
    .c2p (pix_ready_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (out_clk_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (out_data_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (out_data_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (out_data_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (out_data_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (out_data_c2p[4])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (out_data_c2p[5])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (out_data_c2p[6])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (out_data_c2p[7])
  );

  sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad (out_valid),
    .c2p (out_valid_c2p)
  );

  sg13g2_IOPadIn u_pad_out_ready (
    .pad (out_ready),
    .p2c (out_ready_p2c)
  );

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadIOVdd u_pad_w1_iovdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_w2_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w3_iovss ();
  (* keep *) sg13g2_IOPadVdd   u_pad_w4_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w5_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_n9_vdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n10_iovss ();
  (* keep *) sg13g2_IOPadVss   u_pad_n11_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n12_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n13_iovdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_e1_vss ();
  (* keep *) sg13g2_IOPadVdd   u_pad_e2_vdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s1_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_s2_iovdd ();
  (* keep *) sg13g2_IOPadVdd   u_pad_s3_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_s4_vss ();
  (* keep *) sg13g2_IOPadVdd   u_pad_s10_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_s11_vss ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s12_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_s13_iovdd ();
  /* verilator lint_on PINMISSING */

  // ==========================================================================
  // Core
  // ==========================================================================

  cottonwood_core u_core (
    .clk       (clk_p2c),
    .rst_n     (rst_n_p2c),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .irq       (irq_c2p),
    .pix_clk   (pix_clk_p2c),
    .pix_data  (pix_data_p2c),
    .pix_tag   (pix_tag_p2c),
    .pix_valid (pix_valid_p2c),
    .pix_ready (pix_ready_c2p),
    .out_clk   (out_clk_c2p),
    .out_data  (out_data_c2p),
    .out_valid (out_valid_c2p),
    .out_ready (out_ready_p2c)
  );

endmodule
