// -----------------------------------------------------------------------------
// prx_reset.sv  Reset synchronizers of every clock domain
// -----------------------------------------------------------------------------

module prx_reset (
  input  logic core_clk,
  input  logic clk_a_fall,
  input  logic clk_b_fall,
  input  logic apb_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic presetn,
  output logic core_rst_sync_n,
  output logic clk_a_rst_n,
  output logic clk_b_rst_n,
  output logic apb_rst_n,
  output logic core_up_apb
);

  // ---------------------------------------------------------------------------
  // Core and mux domains
  // ---------------------------------------------------------------------------

  prx_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  prx_reset_sync u_clk_a_sync (
    .clk       (clk_a_fall),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_a_rst_n)
  );

  prx_reset_sync u_clk_b_sync (
    .clk       (clk_b_fall),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_b_rst_n)
  );

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  prx_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Core reset status for STATUS.CORE_RESET. It follows the core's own
  // reset and ignores presetn, so it is valid on the first access after an
  // APB reset.
  prx_reset_sync u_core_status_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_apb)
  );

endmodule
