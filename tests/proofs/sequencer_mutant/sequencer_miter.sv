// -----------------------------------------------------------------------------
// sequencer_miter.sv  Released and mutant sequencer on shared inputs
// -----------------------------------------------------------------------------

module sequencer_miter
  import prx_top_pkg::*;
(
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [2:0] command,
  input  logic [3:0] cfg_mu,
  input  logic [7:0] cfg_samples,
  input  logic [7:0] cfg_symbols,
  input  logic [7:0] cfg_train,
  input  logic       enable_a_seen,
  input  logic       enable_b_seen,
  input  logic       line_busy,
  input  logic       dump_active,
  input  logic       stream_busy
);

  localparam logic [2:0] S_LOAD    = 3'd1;
  localparam logic [2:0] S_RUN     = 3'd2;
  localparam logic [2:0] S_SWITCH  = 3'd4;
  localparam logic [2:0] S_CONVERT = 3'd5;
  localparam logic [2:0] S_SETTLE  = 3'd6;

  logic clk;
  logic first;

  proof_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // ---------------------------------------------------------------------------
  // Both sequencers, each on its own datapath gate
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0] accept;
    logic       config_load;
    logic       protocol;
    logic       frame_enable;
    logic       line_enable;
    logic       running;
    logic       line_convert;
    logic       dump_check;
    logic [7:0] cycle;
    logic       sample_period;
    logic       sample_first;
    logic [7:0] samples_before;
    logic       segment_start;
    logic       period_start;
    logic       afe_convert;
    logic       ctl_sample;
    logic       ctl_flush;
    logic       ctl_sym_first;
    logic       ctl_frame_first;
    logic       ctl_adapt;
    logic [3:0] ctl_mu;
  } outputs_t;

  outputs_t released_out;
  outputs_t mutant_out;
  logic     released_clk;
  logic     mutant_clk;

  prx_clock_gate released_gate (
    .clk         (clk),
    .enable      (released_out.frame_enable),
    .test_enable (test_mode),
    .gated_clk   (released_clk)
  );

  prx_sequencer released (
    .clk             (clk),
    .datapath_clk    (released_clk),
    .rst_n           (rst_n),
    .command         (command),
    .accept          (released_out.accept),
    .config_load     (released_out.config_load),
    .cfg_mu          (cfg_mu),
    .cfg_samples     (cfg_samples),
    .cfg_symbols     (cfg_symbols),
    .cfg_train       (cfg_train),
    .enable_a_seen   (enable_a_seen),
    .enable_b_seen   (enable_b_seen),
    .protocol        (released_out.protocol),
    .frame_enable    (released_out.frame_enable),
    .line_enable     (released_out.line_enable),
    .running         (released_out.running),
    .line_convert    (released_out.line_convert),
    .line_busy       (line_busy),
    .dump_active     (dump_active),
    .stream_busy     (stream_busy),
    .dump_check      (released_out.dump_check),
    .cycle           (released_out.cycle),
    .sample_period   (released_out.sample_period),
    .sample_first    (released_out.sample_first),
    .samples_before  (released_out.samples_before),
    .segment_start   (released_out.segment_start),
    .period_start    (released_out.period_start),
    .afe_convert     (released_out.afe_convert),
    .ctl_sample      (released_out.ctl_sample),
    .ctl_flush       (released_out.ctl_flush),
    .ctl_sym_first   (released_out.ctl_sym_first),
    .ctl_frame_first (released_out.ctl_frame_first),
    .ctl_adapt       (released_out.ctl_adapt),
    .ctl_mu          (released_out.ctl_mu)
  );

  prx_clock_gate mutant_gate (
    .clk         (clk),
    .enable      (mutant_out.frame_enable),
    .test_enable (test_mode),
    .gated_clk   (mutant_clk)
  );

  prx_sequencer_mutant mutant (
    .clk             (clk),
    .datapath_clk    (mutant_clk),
    .rst_n           (rst_n),
    .command         (command),
    .accept          (mutant_out.accept),
    .config_load     (mutant_out.config_load),
    .cfg_mu          (cfg_mu),
    .cfg_samples     (cfg_samples),
    .cfg_symbols     (cfg_symbols),
    .cfg_train       (cfg_train),
    .enable_a_seen   (enable_a_seen),
    .enable_b_seen   (enable_b_seen),
    .protocol        (mutant_out.protocol),
    .frame_enable    (mutant_out.frame_enable),
    .line_enable     (mutant_out.line_enable),
    .running         (mutant_out.running),
    .line_convert    (mutant_out.line_convert),
    .line_busy       (line_busy),
    .dump_active     (dump_active),
    .stream_busy     (stream_busy),
    .dump_check      (mutant_out.dump_check),
    .cycle           (mutant_out.cycle),
    .sample_period   (mutant_out.sample_period),
    .sample_first    (mutant_out.sample_first),
    .samples_before  (mutant_out.samples_before),
    .segment_start   (mutant_out.segment_start),
    .period_start    (mutant_out.period_start),
    .afe_convert     (mutant_out.afe_convert),
    .ctl_sample      (mutant_out.ctl_sample),
    .ctl_flush       (mutant_out.ctl_flush),
    .ctl_sym_first   (mutant_out.ctl_sym_first),
    .ctl_frame_first (mutant_out.ctl_frame_first),
    .ctl_adapt       (mutant_out.ctl_adapt),
    .ctl_mu          (mutant_out.ctl_mu)
  );

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Every other input is free at every step, both phases of the clock
  // included, which covers whatever the units around the sequencer drive
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    out_all: assert (mutant_out == released_out);
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Every register is equal in both copies, so the gates see equal enables
  always_comb begin
    same_control:  assert (mutant.state == released.state && mutant.stop_pending == released.stop_pending
                           && mutant.switch_pending == released.switch_pending
                           && mutant.resume_frame == released.resume_frame
                           && mutant.flush_dump_seen == released.flush_dump_seen
                           && mutant.load_count == released.load_count && mutant.segment_go == released.segment_go);
    same_config:   assert (mutant.samples == released.samples && mutant.symbols == released.symbols
                           && mutant.train == released.train);
    same_period:   assert (mutant.kind == released.kind && mutant.next_kind == released.next_kind
                           && mutant.next_sym_first == released.next_sym_first
                           && mutant.next_frame_first == released.next_frame_first
                           && mutant.next_convert == released.next_convert && mutant.dump_due == released.dump_due);
    same_position: assert (mutant.sample_index == released.sample_index
                           && mutant.symbols_done == released.symbols_done
                           && mutant.segment_symbol == released.segment_symbol
                           && mutant.symbols_complete == released.symbols_complete
                           && mutant.segment_done == released.segment_done);
  end

  // The mutant clears a pending STOP on segment_done in any state, so the
  // proof rests on segment_done rising only inside a segment, which the
  // sequencer runs in S_RUN with the datapath gate open
  always_comb begin
    run_kind: assert (released.kind == KIND_NONE || released.state == S_RUN);
    run_done: assert (!released.segment_done || (released.state == S_RUN && released.kind == KIND_NONE));
    run_go:   assert (!released.segment_go || released.state == S_RUN);
    run_gate: assert (!(released.state == S_RUN || released.state == S_LOAD) || released.frame_enable);
    run_back: assert (!(released.state inside {S_SWITCH, S_CONVERT, S_SETTLE} && released.resume_frame)
                      || released.frame_enable);
  end

endmodule
