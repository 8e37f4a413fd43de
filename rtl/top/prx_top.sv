// -----------------------------------------------------------------------------
// prx_top.sv  Rangiora-PRX top level
// -----------------------------------------------------------------------------

module prx_top
  import prx_top_pkg::*;
(
  input  logic                clk_a,
  input  logic                clk_b,
  input  logic                pclk,
  input  logic                scan_clk,
  output logic                core_clk_out,
  input  logic                core_rst_n,
  input  logic                presetn,
  input  logic [AFE_BITS-1:0] afe_data,
  output logic                afe_convert,
  output logic [31:0]         res_data,
  output logic                res_valid,
  output logic                res_last,
  input  logic                res_ready,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                irq,
  input  logic                line_sync,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Clocks and resets
  logic                                 clk_a_fall;
  logic                                 clk_b_fall;
  logic                                 enable_a;
  logic                                 enable_b;
  logic                                 enable_a_seen;
  logic                                 enable_b_seen;
  logic                                 core_clk;
  logic                                 apb_clk;
  logic [PARTITIONS-1:0]                part_clk;
  logic                                 sequencer_clk;
  logic                                 cm_clk;
  logic                                 broadcast_clk;
  logic                                 nco_clk;
  logic                                 line_clk;
  logic                                 results_clk;
  logic                                 core_stopped;
  logic                                 core_rst_sync_n;
  logic                                 clk_a_rst_n;
  logic                                 clk_b_rst_n;
  logic                                 apb_rst_n;
  logic                                 core_up_apb;

  // Configuration
  logic                                 cfg_line_locked;
  logic [3:0]                           cfg_mu;
  logic [2:0]                           cfg_cm_gain;
  logic [3:0]                           cfg_cm_shift;
  logic [7:0]                           cfg_samples;
  logic [7:0]                           cfg_symbols;
  logic [7:0]                           cfg_train;
  logic [TONES-1:0][PHASE_BITS-1:0]     cfg_nco_a;
  logic [TONES-1:0][PHASE_BITS-1:0]     cfg_nco_b;
  logic [TAPS-1:1][7:0]                 cfg_delay_a;
  logic [TAPS-1:1][7:0]                 cfg_delay_b;
  logic                                 config_load;

  // Commands and status
  logic [2:0]                           cmd_request;
  logic [2:0]                           cmd_acknowledge;
  logic [2:0]                           cmd_accept;
  logic [2:0]                           command;
  logic                                 status_toggle;
  logic                                 status_ack;
  logic                                 snap_running;
  logic                                 snap_protocol;
  logic                                 snap_period_valid;
  logic [15:0]                          snap_line_period;
  logic [TAPS-1:1][7:0]                 snap_tap_delay;
  logic [15:0]                          snap_overrun_count;
  logic                                 snap_overrun;

  // Sequencer
  logic                                 protocol;
  logic                                 frame_enable;
  logic                                 line_enable;
  logic                                 running;
  logic                                 line_convert;
  logic                                 convert;
  logic [7:0]                           cycle;
  logic                                 sample_period;
  logic                                 sample_first;
  logic [7:0]                           samples_before;
  logic                                 segment_start;
  logic                                 period_start;
  logic                                 ctl_sample;
  logic                                 ctl_flush;
  logic                                 ctl_sym_first;
  logic                                 ctl_frame_first;
  logic                                 ctl_adapt;
  logic [3:0]                           ctl_mu;

  // Data path
  logic [PARTITIONS-1:0][PSUM_BITS-1:0] cm_psum;
  logic [15:0]                          cm_value;
  logic [15:0]                          tap_value;
  logic                                 tap_valid;
  logic [11:0]                          nco_value;
  logic                                 bc_valid;
  logic [4:0]                           bc_addr;
  logic [15:0]                          bc_data;
  logic                                 line_busy;
  logic [15:0]                          line_period;
  logic                                 period_valid;
  logic [TAPS-1:1][7:0]                 tap_delay;
  logic [PARTITIONS-1:0]                acc_valid;
  logic [PARTITIONS-1:0][31:0]          acc_data;
  logic                                 stream_valid;
  logic                                 dump_active;
  logic                                 dump_check;
  logic                                 stream_busy;
  logic                                 overrun_event;
  logic [15:0]                          overrun_count;
  logic [PARTITIONS:0][7:0]             scan_chain;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  prx_clock_entry u_clock_entry (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_a_n       (clk_a_rst_n),
    .rst_b_n       (clk_b_rst_n),
    .select_b      (protocol),
    .frame_enable  (frame_enable),
    .line_enable   (line_enable),
    .clk_a_fall    (clk_a_fall),
    .clk_b_fall    (clk_b_fall),
    .enable_a      (enable_a),
    .enable_b      (enable_b),
    .core_stopped  (core_stopped),
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .part_clk      (part_clk),
    .sequencer_clk (sequencer_clk),
    .cm_clk        (cm_clk),
    .broadcast_clk (broadcast_clk),
    .nco_clk       (nco_clk),
    .line_clk      (line_clk),
    .results_clk   (results_clk)
  );

  assign core_clk_out = core_clk;

  // core_rst_n clears core only once the mux has stopped it, up to three
  // periods later, so the port reset holds the two outputs low meanwhile
  assign res_valid   = stream_valid && core_rst_n;
  assign afe_convert = convert && core_rst_n;

  prx_reset u_reset (
    .core_clk        (core_clk),
    .clk_a           (clk_a),
    .clk_a_fall      (clk_a_fall),
    .clk_b           (clk_b),
    .clk_b_fall      (clk_b_fall),
    .apb_clk         (apb_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .presetn         (presetn),
    .core_stopped    (core_stopped),
    .core_rst_sync_n (core_rst_sync_n),
    .clk_a_rst_n     (clk_a_rst_n),
    .clk_b_rst_n     (clk_b_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_up_apb     (core_up_apb)
  );

  // New-clock report of the mux into core
  prx_sync u_enable_a_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (enable_a),
    .q     (enable_a_seen)
  );

  prx_sync u_enable_b_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (enable_b),
    .q     (enable_b_seen)
  );

  // ---------------------------------------------------------------------------
  // APB and handshakes
  // ---------------------------------------------------------------------------

  prx_apb u_apb (
    .clk                (apb_clk),
    .rst_n              (apb_rst_n),
    .core_up            (core_up_apb),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .irq                (irq),
    .request            (cmd_request),
    .acknowledge        (cmd_acknowledge),
    .cfg_line_locked    (cfg_line_locked),
    .cfg_mu             (cfg_mu),
    .cfg_cm_gain        (cfg_cm_gain),
    .cfg_cm_shift       (cfg_cm_shift),
    .cfg_samples        (cfg_samples),
    .cfg_symbols        (cfg_symbols),
    .cfg_train          (cfg_train),
    .cfg_nco_a          (cfg_nco_a),
    .cfg_nco_b          (cfg_nco_b),
    .cfg_delay_a        (cfg_delay_a),
    .cfg_delay_b        (cfg_delay_b),
    .status_toggle      (status_toggle),
    .status_ack         (status_ack),
    .snap_running       (snap_running),
    .snap_protocol      (snap_protocol),
    .snap_period_valid  (snap_period_valid),
    .snap_line_period   (snap_line_period),
    .snap_tap_delay     (snap_tap_delay),
    .snap_overrun_count (snap_overrun_count),
    .snap_overrun       (snap_overrun)
  );

  prx_cmd_sync u_cmd_sync (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .request            (cmd_request),
    .acknowledge        (cmd_acknowledge),
    .accept             (cmd_accept),
    .command            (command),
    .running            (running),
    .protocol           (protocol),
    .period_valid       (period_valid),
    .line_period        (line_period),
    .tap_delay          (tap_delay),
    .overrun_count      (overrun_count),
    .overrun_event      (overrun_event),
    .status_toggle      (status_toggle),
    .status_ack         (status_ack),
    .snap_running       (snap_running),
    .snap_protocol      (snap_protocol),
    .snap_period_valid  (snap_period_valid),
    .snap_line_period   (snap_line_period),
    .snap_tap_delay     (snap_tap_delay),
    .snap_overrun_count (snap_overrun_count),
    .snap_overrun       (snap_overrun)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  prx_sequencer u_sequencer (
    .clk             (core_clk),
    .datapath_clk    (sequencer_clk),
    .rst_n           (core_rst_sync_n),
    .command         (command),
    .accept          (cmd_accept),
    .config_load     (config_load),
    .cfg_mu          (cfg_mu),
    .cfg_samples     (cfg_samples),
    .cfg_symbols     (cfg_symbols),
    .cfg_train       (cfg_train),
    .enable_a_seen   (enable_a_seen),
    .enable_b_seen   (enable_b_seen),
    .protocol        (protocol),
    .frame_enable    (frame_enable),
    .line_enable     (line_enable),
    .running         (running),
    .line_convert    (line_convert),
    .line_busy       (line_busy),
    .dump_active     (dump_active),
    .stream_busy     (stream_busy),
    .dump_check      (dump_check),
    .cycle           (cycle),
    .sample_period   (sample_period),
    .sample_first    (sample_first),
    .samples_before  (samples_before),
    .segment_start   (segment_start),
    .period_start    (period_start),
    .afe_convert     (convert),
    .ctl_sample      (ctl_sample),
    .ctl_flush       (ctl_flush),
    .ctl_sym_first   (ctl_sym_first),
    .ctl_frame_first (ctl_frame_first),
    .ctl_adapt       (ctl_adapt),
    .ctl_mu          (ctl_mu)
  );

  // ---------------------------------------------------------------------------
  // Common mode, NCO and broadcast
  // ---------------------------------------------------------------------------

  prx_cm u_cm (
    .clk            (cm_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .config_load    (config_load),
    .cfg_cm_shift   (cfg_cm_shift),
    .cfg_cm_gain    (cfg_cm_gain),
    .cycle          (cycle),
    .sample_period  (sample_period),
    .sample_first   (sample_first),
    .samples_before (samples_before),
    .segment_start  (segment_start),
    .psum           (cm_psum),
    .tap_delay      (tap_delay),
    .cm_value       (cm_value),
    .tap_value      (tap_value),
    .tap_valid      (tap_valid)
  );

  prx_nco u_nco (
    .clk           (nco_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .config_load   (config_load),
    .cfg_nco_a     (cfg_nco_a),
    .cfg_nco_b     (cfg_nco_b),
    .protocol      (protocol),
    .cycle         (cycle),
    .sample_period (sample_period),
    .segment_start (segment_start),
    .value         (nco_value)
  );

  prx_broadcast u_broadcast (
    .clk           (broadcast_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .cycle         (cycle),
    .sample_period (sample_period),
    .cm_value      (cm_value),
    .tap_value     (tap_value),
    .tap_valid     (tap_valid),
    .nco_value     (nco_value),
    .bc_valid      (bc_valid),
    .bc_addr       (bc_addr),
    .bc_data       (bc_data)
  );

  // ---------------------------------------------------------------------------
  // Line sync
  // ---------------------------------------------------------------------------

  prx_line_sync u_line_sync (
    .clk             (line_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .line_sync       (line_sync),
    .config_load     (config_load),
    .cfg_line_locked (cfg_line_locked),
    .cfg_delay_a     (cfg_delay_a),
    .cfg_delay_b     (cfg_delay_b),
    .running         (running),
    .protocol        (protocol),
    .segment_start   (segment_start),
    .period_start    (period_start),
    .convert         (line_convert),
    .busy            (line_busy),
    .line_period     (line_period),
    .period_valid    (period_valid),
    .tap_delay       (tap_delay)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  prx_results u_results (
    .clk           (results_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .dump_check    (dump_check),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data),
    .res_data      (res_data),
    .res_valid     (stream_valid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .dump_active   (dump_active),
    .stream_busy   (stream_busy),
    .overrun_event (overrun_event),
    .overrun_count (overrun_count)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // Partition p captures electrodes 32p to 32p + 32, so neighbours share
  // one word. Only partition 3 adds electrode 128 to its partial sum.
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[PARTITIONS];

  prx_part u_part0 (
    .clk             (part_clk[0]),
    .rst_n           (core_rst_sync_n),
    .afe_data        (afe_data[PART_AFE_BITS-1:0]),
    .cm_psum         (cm_psum[0]),
    .bc_valid        (bc_valid),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .ctl_sample      (ctl_sample),
    .ctl_flush       (ctl_flush),
    .ctl_sym_first   (ctl_sym_first),
    .ctl_frame_first (ctl_frame_first),
    .ctl_adapt       (ctl_adapt),
    .ctl_mu          (ctl_mu),
    .ctl_edge        (1'b0),
    .acc_valid       (acc_valid[0]),
    .acc_data        (acc_data[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1])
  );

  prx_part u_part1 (
    .clk             (part_clk[1]),
    .rst_n           (core_rst_sync_n),
    .afe_data        (afe_data[32*WORD_BITS +: PART_AFE_BITS]),
    .cm_psum         (cm_psum[1]),
    .bc_valid        (bc_valid),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .ctl_sample      (ctl_sample),
    .ctl_flush       (ctl_flush),
    .ctl_sym_first   (ctl_sym_first),
    .ctl_frame_first (ctl_frame_first),
    .ctl_adapt       (ctl_adapt),
    .ctl_mu          (ctl_mu),
    .ctl_edge        (1'b0),
    .acc_valid       (acc_valid[1]),
    .acc_data        (acc_data[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2])
  );

  prx_part u_part2 (
    .clk             (part_clk[2]),
    .rst_n           (core_rst_sync_n),
    .afe_data        (afe_data[64*WORD_BITS +: PART_AFE_BITS]),
    .cm_psum         (cm_psum[2]),
    .bc_valid        (bc_valid),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .ctl_sample      (ctl_sample),
    .ctl_flush       (ctl_flush),
    .ctl_sym_first   (ctl_sym_first),
    .ctl_frame_first (ctl_frame_first),
    .ctl_adapt       (ctl_adapt),
    .ctl_mu          (ctl_mu),
    .ctl_edge        (1'b0),
    .acc_valid       (acc_valid[2]),
    .acc_data        (acc_data[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3])
  );

  prx_part u_part3 (
    .clk             (part_clk[3]),
    .rst_n           (core_rst_sync_n),
    .afe_data        (afe_data[96*WORD_BITS +: PART_AFE_BITS]),
    .cm_psum         (cm_psum[3]),
    .bc_valid        (bc_valid),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .ctl_sample      (ctl_sample),
    .ctl_flush       (ctl_flush),
    .ctl_sym_first   (ctl_sym_first),
    .ctl_frame_first (ctl_frame_first),
    .ctl_adapt       (ctl_adapt),
    .ctl_mu          (ctl_mu),
    .ctl_edge        (1'b1),
    .acc_valid       (acc_valid[3]),
    .acc_data        (acc_data[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4])
  );

endmodule
