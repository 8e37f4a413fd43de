// -----------------------------------------------------------------------------
// prx_part.sv  Receive partition of 32 channels
// -----------------------------------------------------------------------------

module prx_part
  import prx_part_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [WORDS*WORD_WIDTH-1:0]   afe_data,
  output logic [PSUM_WIDTH-1:0]         cm_psum,

  input  logic                          bc_valid,
  input  logic [BC_ADDR_WIDTH-1:0]      bc_addr,
  input  logic [BC_WIDTH-1:0]           bc_data,

  input  logic                          ctl_sample,
  input  logic                          ctl_flush,
  input  logic                          ctl_sym_first,
  input  logic                          ctl_frame_first,
  input  logic                          ctl_adapt,
  input  logic [MU_WIDTH-1:0]           ctl_mu,
  input  logic                          ctl_edge,

  output logic                          acc_valid,
  output logic [ACC_WIDTH-1:0]          acc_data,

  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  logic                                 part_rst_n;

  logic                                 capture_load;
  logic                                 diff_load;
  logic                                 psum_load;
  logic [MU_WIDTH-1:0]                  mu;
  logic                                 add_edge_word;

  logic                                 mac_valid;
  logic [INDEX_BITS-1:0]                mac_index;
  logic                                 mac_frame_first;
  logic                                 mac_adapt;

  logic                                 slot_valid;
  logic [INDEX_BITS-1:0]                slot_index;
  logic                                 slot_restart;
  logic                                 slot_dump;
  logic                                 slot_clear;

  logic [WORDS-1:0][WORD_WIDTH-1:0]     words;
  logic [CHANNELS-1:0][DIFF_WIDTH-1:0]  diffs;
  logic signed [TAP_WIDTH-1:0]          tap_prev;
  logic signed [TAP_WIDTH-1:0]          tap_cur;
  logic [NCO_VALUES-1:0][NCO_WIDTH-1:0] nco_values;
  logic [LANES-1:0][Y_WIDTH-1:0]        ys;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The port reset feeds only this synchronizer, so that every register is
  // released from a stage next to it. The first ctl_sample comes long after
  // the release, which takes two edges of the resumed partition clock.
  prx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (part_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  prx_part_ctl u_ctl (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .ctl_sample        (ctl_sample),
    .ctl_flush         (ctl_flush),
    .ctl_sym_first     (ctl_sym_first),
    .ctl_frame_first   (ctl_frame_first),
    .ctl_adapt         (ctl_adapt),
    .ctl_mu            (ctl_mu),
    .ctl_edge          (ctl_edge),
    .capture_load      (capture_load),
    .diff_load         (diff_load),
    .psum_load         (psum_load),
    .mu                (mu),
    .add_edge_word     (add_edge_word),
    .mac_valid         (mac_valid),
    .mac_index         (mac_index),
    .mac_frame_first   (mac_frame_first),
    .mac_adapt         (mac_adapt),
    .slot_valid        (slot_valid),
    .slot_index        (slot_index),
    .slot_restart      (slot_restart),
    .slot_dump         (slot_dump),
    .slot_clear        (slot_clear)
  );

  // ---------------------------------------------------------------------------
  // Capture band
  // ---------------------------------------------------------------------------

  prx_capture u_capture (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .test_mode (test_mode),
    .load      (capture_load),
    .afe_data  (afe_data),
    .words     (words)
  );

  prx_diff u_diff (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .test_mode (test_mode),
    .load      (diff_load),
    .words     (words),
    .diffs     (diffs)
  );

  prx_psum u_psum (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .test_mode     (test_mode),
    .half_load     (diff_load),
    .sum_load      (psum_load),
    .add_edge_word (add_edge_word),
    .words         (words),
    .cm_psum       (cm_psum)
  );

  // ---------------------------------------------------------------------------
  // References
  // ---------------------------------------------------------------------------

  prx_refs u_refs (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .test_mode  (test_mode),
    .bc_valid   (bc_valid),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data),
    .mac_tap    (mac_index[TAP_BITS-1:0]),
    .tap_prev   (tap_prev),
    .tap_cur    (tap_cur),
    .nco_values (nco_values)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    prx_lane u_lane (
      .clk               (clk),
      .rst_n             (part_rst_n),
      .test_mode         (test_mode),
      .mac_valid         (mac_valid),
      .mac_index         (mac_index),
      .mac_frame_first   (mac_frame_first),
      .mac_adapt         (mac_adapt),
      .mu                (mu),
      .diffs             (diffs[l*LANE_CHANNELS +: LANE_CHANNELS]),
      .tap_prev          (tap_prev),
      .tap_cur           (tap_cur),
      .y                 (ys[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Demodulator
  // ---------------------------------------------------------------------------

  prx_demod u_demod (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .test_mode    (test_mode),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .slot_restart (slot_restart),
    .slot_dump    (slot_dump),
    .slot_clear   (slot_clear),
    .ys           (ys),
    .nco_values   (nco_values),
    .acc_valid    (acc_valid),
    .acc_data     (acc_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
