// -----------------------------------------------------------------------------
// line_sync_miter.sv  Released and mutant line unit on shared inputs
// -----------------------------------------------------------------------------

module line_sync_miter
  import prx_top_pkg::*;
(
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 line_sync,
  input  logic                 cfg_line_locked,
  input  logic [TAPS-1:1][7:0] cfg_delay_a,
  input  logic [TAPS-1:1][7:0] cfg_delay_b,
  input  logic                 next_config_load,
  input  logic                 next_running,
  input  logic                 next_protocol,
  input  logic                 next_segment_start,
  input  logic                 next_period_start,
  input  logic                 next_convert
);

  localparam logic [1:0] MODE_DELAYS = 2'd2;

  logic                 clk;
  logic                 first;
  logic                 config_load;
  logic                 running;
  logic                 protocol;
  logic                 segment_start;
  logic                 period_start;
  logic                 convert;
  logic                 running_last;

  logic                 busy;
  logic [15:0]          line_period;
  logic                 period_valid;
  logic [TAPS-1:1][7:0] tap_delay;
  logic                 mutant_busy;
  logic [15:0]          mutant_line_period;
  logic                 mutant_period_valid;
  logic [TAPS-1:1][7:0] mutant_tap_delay;

  proof_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // ---------------------------------------------------------------------------
  // Sequencer outputs
  // ---------------------------------------------------------------------------

  // The sequencer drives these from registers on core, so they change only
  // at a rising edge. test_mode, line_sync, the configuration and the reset
  // come from other domains or ports and are free at every step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_load   <= 1'b0;
      running       <= 1'b0;
      protocol      <= PROTOCOL_A;
      segment_start <= 1'b0;
      period_start  <= 1'b0;
      convert       <= 1'b0;
      running_last  <= 1'b0;
    end else begin
      config_load   <= next_config_load;
      running       <= next_running;
      protocol      <= next_protocol;
      segment_start <= next_segment_start;
      period_start  <= next_period_start;
      convert       <= next_convert;
      running_last  <= running;
    end
  end

  // ---------------------------------------------------------------------------
  // Both units
  // ---------------------------------------------------------------------------

  prx_line_sync released (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .convert         (convert),
    .busy            (busy),
    .line_period     (line_period),
    .period_valid    (period_valid),
    .tap_delay       (tap_delay)
  );

  prx_line_sync_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .convert         (convert),
    .busy            (mutant_busy),
    .line_period     (mutant_line_period),
    .period_valid    (mutant_period_valid),
    .tap_delay       (mutant_tap_delay)
  );

  // ---------------------------------------------------------------------------
  // Reset and sequencer rules
  // ---------------------------------------------------------------------------

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end

`ifdef SEQUENCER_RULES
    // 5.2: the functional modes hold test_mode low
    assume (!test_mode);

    // 3.3: only START copies the configuration, from idle, where the unit
    // has finished any conversion
    assume (!config_load || (!running_last && !busy));

    // 3.1, 3.2: a segment opens with its prime period in a running frame
    assume (!segment_start || (period_start && running));

    // 2.8, 3.1: periods are counted only while a frame runs
    assume (!period_start || running);

    // 2.8, 3.3: the switch converts L between segments, and the new segment
    // starts once busy has fallen
    assume (!(convert && (busy || segment_start)));
    assume (!(segment_start && busy));
`endif
  end

  // ---------------------------------------------------------------------------
  // Outputs as the block reads them
  // ---------------------------------------------------------------------------

  // The sequencer reads busy, and the status snapshot reads L and its valid
  // bit in any cycle. The CM unit picks tap delays only in sample periods,
  // never during a delay load. With STATUS_TAPS the taps are compared in
  // every cycle, as the status snapshot also copies them.
  always_comb begin
    out_busy:         assert (mutant_busy == busy);
    out_line_period:  assert (mutant_line_period == line_period);
    out_period_valid: assert (mutant_period_valid == period_valid);
`ifdef STATUS_TAPS
    out_taps_always:  assert (mutant_tap_delay == tap_delay);
`else
    out_taps_idle:    assert (busy || mutant_tap_delay == tap_delay);
`endif
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Every register but the taps is equal in both copies. A delay load runs
  // steps 0 to 15, and from step s on taps 17 - s to 15 hold the delays of
  // steps 1 to s - 1 in both, since both shift from step 1 and the extra
  // shift of the mutant at step 0 moves only older values.
  always_comb begin
    same_config:  assert (mutant.line_locked == released.line_locked
                          && mutant.delay_a == released.delay_a
                          && mutant.delay_b == released.delay_b);
    same_edges:   assert (mutant.u_line_sync.stage1 == released.u_line_sync.stage1
                          && mutant.u_line_sync.stage2 == released.u_line_sync.stage2
                          && mutant.line_last == released.line_last);
    same_count:   assert (mutant.armed == released.armed && mutant.count == released.count
                          && mutant.sum == released.sum && mutant.lines == released.lines);
    same_convert: assert (mutant.mode == released.mode && mutant.step == released.step
                          && mutant.convert_high == released.convert_high
                          && mutant.low_sum == released.low_sum && mutant.low_carry == released.low_carry
                          && mutant.product == released.product && mutant.rate_bits == released.rate_bits);
    same_sum:     assert (mutant.delay_sum == released.delay_sum);
    known_mode:   assert (released.mode != 2'd3);
    load_steps:   assert (released.mode != MODE_DELAYS || released.step <= 5'd15);
  end

  for (genvar t = 1; t < TAPS; t++) begin : g_tap
    always_comb begin
      if (released.mode != MODE_DELAYS || t + 32'(released.step) >= 17) begin
        same_tap: assert (mutant_tap_delay[t] == tap_delay[t]);
      end
    end
  end

endmodule
