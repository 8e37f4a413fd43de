// -----------------------------------------------------------------------------
// prx_reset.sv  Reset synchronizers of every clock domain
// -----------------------------------------------------------------------------

module prx_reset (
  input  logic core_clk,
  input  logic clk_a,
  input  logic clk_a_fall,
  input  logic clk_b,
  input  logic clk_b_fall,
  input  logic apb_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic presetn,
  input  logic core_stopped,
  output logic core_rst_sync_n,
  output logic clk_a_rst_n,
  output logic clk_b_rst_n,
  output logic apb_rst_n,
  output logic core_up_apb
);

  logic core_request_n;

  // ---------------------------------------------------------------------------
  // Mux enable domains
  // ---------------------------------------------------------------------------

  // Asserted and released only while the clock is low, so that the mux
  // enables and synchronizers are cleared between their falling edges
  prx_reset_sync_mux u_clk_a_sync (
    .clk       (clk_a),
    .clk_fall  (clk_a_fall),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_a_rst_n)
  );

  prx_reset_sync_mux u_clk_b_sync (
    .clk       (clk_b),
    .clk_fall  (clk_b_fall),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_b_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  // The core reset is asserted only once the mux has stopped core, so that
  // no flop of core or the partitions is cleared between clock edges that
  // are still in flight. It is released with the port, while core is still
  // stopped. In test mode the port drives it.
  assign core_request_n = core_rst_n || (!test_mode && !core_stopped);

  prx_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_request_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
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
  // APB reset. It is asserted on pclk as well, so that the acknowledge
  // synchronizers that it clears change between pclk edges.
  prx_reset_sync_clocked u_core_status_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_sync_n),
    .rst_out_n (core_up_apb)
  );

endmodule
