// -----------------------------------------------------------------------------
// prx_clock_entry.sv  Clock mux, test muxes and clock gates
// -----------------------------------------------------------------------------

module prx_clock_entry
  import prx_top_pkg::*;
(
  input  logic                  clk_a,
  input  logic                  clk_b,
  input  logic                  pclk,
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  rst_a_n,
  input  logic                  rst_b_n,
  input  logic                  select_b,
  input  logic                  frame_enable,
  input  logic                  line_enable,
  output logic                  clk_a_fall,
  output logic                  clk_b_fall,
  output logic                  enable_a,
  output logic                  enable_b,
  output logic                  core_stopped,
  output logic                  core_clk,
  output logic                  apb_clk,
  output logic [PARTITIONS-1:0] part_clk,
  output logic                  sequencer_clk,
  output logic                  cm_clk,
  output logic                  broadcast_clk,
  output logic                  nco_clk,
  output logic                  line_clk,
  output logic                  results_clk
);

  logic mux_clk;
  logic functional;
  logic core_func_n;
  logic core_scan_n;
  logic apb_func_n;
  logic apb_scan_n;

  // ---------------------------------------------------------------------------
  // Glitch-free mux
  // ---------------------------------------------------------------------------

  prx_clock_mux u_mux (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .rst_a_n      (rst_a_n),
    .rst_b_n      (rst_b_n),
    .select_b     (select_b),
    .clk_a_fall   (clk_a_fall),
    .clk_b_fall   (clk_b_fall),
    .enable_a     (enable_a),
    .enable_b     (enable_b),
    .core_stopped (core_stopped),
    .clk_out      (mux_clk)
  );

  // ---------------------------------------------------------------------------
  // Test muxes
  // ---------------------------------------------------------------------------

  // NAND pairs rather than a mux2 cell, so that the functional clock keeps
  // the matched two-stage path of the mux and its duty cycle.
  sg13g2_inv_1 u_test_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  sg13g2_nand2_2 u_core_func (
    .A (mux_clk),
    .B (functional),
    .Y (core_func_n)
  );

  sg13g2_nand2_2 u_core_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (core_scan_n)
  );

  sg13g2_nand2_2 u_core_merge (
    .A (core_func_n),
    .B (core_scan_n),
    .Y (core_clk)
  );

  sg13g2_nand2_2 u_apb_func (
    .A (pclk),
    .B (functional),
    .Y (apb_func_n)
  );

  sg13g2_nand2_2 u_apb_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (apb_scan_n)
  );

  sg13g2_nand2_2 u_apb_merge (
    .A (apb_func_n),
    .B (apb_scan_n),
    .Y (apb_clk)
  );

  // ---------------------------------------------------------------------------
  // Partition gates
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part_gate
    prx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (frame_enable),
      .test_enable (test_mode),
      .gated_clk   (part_clk[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Datapath gates
  // ---------------------------------------------------------------------------

  prx_clock_gate u_sequencer_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (sequencer_clk)
  );

  prx_clock_gate u_cm_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (cm_clk)
  );

  prx_clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  prx_clock_gate u_nco_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (nco_clk)
  );

  // The line unit also runs for the rate conversion of an idle switch
  prx_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (line_enable),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  // A frame ends only after the stream has drained, so the results gate
  // closes with the frame.
  prx_clock_gate u_results_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_mode),
    .gated_clk   (results_clk)
  );

endmodule
