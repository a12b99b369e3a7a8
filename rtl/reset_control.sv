// ============================================================================
// reset_control.sv  Reset synchronizers of the three clock domains
// ============================================================================

module reset_control (
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_core,
  input  logic clk_pixel,
  input  logic clk_half,
  output logic core_rst_n,
  output logic pixel_rst_n,
  output logic half_rst_n
);

  reset_synchronizer u_core_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The pixel and half-rate domains take the core's reset instead of rst_n.
  // It asserts with rst_n, and its release reaches the pixel domain through
  // that domain's own two flops, so pix_ready stays low while clk is stopped
  // and the core is held. The half-rate clock does not run before the core's
  // release anyway, since the divider is held.
  reset_synchronizer u_pixel_sync (
    .clk       (clk_pixel),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pixel_rst_n)
  );

  reset_synchronizer u_half_sync (
    .clk       (clk_half),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (half_rst_n)
  );

endmodule
