// -----------------------------------------------------------------------------
// prx_model_test.sv  Directed self-test of the reference model
// -----------------------------------------------------------------------------

// Every check widens its values to 64 bits on purpose.
/* verilator lint_off WIDTHEXPAND */

module prx_model_test;

  import prx_model_pkg::*;

  int                 errors;
  logic signed [11:0] words [129];
  int unsigned        seed;

  // ---------------------------------------------------------------------------
  // Checks and stimulus
  // ---------------------------------------------------------------------------

  // A failed check prints a line of its own, CHECK FAIL, its name and its
  // values separated by tabs, which scripts/model_selftest.py reads
  function automatic void expect_equal(string what, longint got, longint want);
    if (got != want) begin
      errors++;
      $display("CHECK FAIL\t%s\tgot %0d, expected %0d", what, got, want);
      $error("%s: got %0d, expected %0d", what, got, want);
    end
  endfunction

  function automatic void expect_true(string what, bit condition);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL\t%s\tfalse", what);
      $error("%s", what);
    end
  endfunction

  function automatic prx_cfg_t base_cfg();
    prx_cfg_t cfg;
    cfg.line_locked = 0;
    cfg.mu          = 4'd2;
    cfg.cm_gain     = 3'd2;
    cfg.cm_shift    = 4'd4;
    cfg.samples     = 8'd8;
    cfg.symbols     = 8'd4;
    cfg.train       = 8'd255;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++)
        cfg.nco_inc[p][i] = 24'(i + 1) << 18;
      cfg.delay[p][0] = 8'd0;
      for (int t = 1; t < 16; t++)
        cfg.delay[p][t] = 8'((8 - 2 * p) * t);
    end
    return cfg;
  endfunction

  function automatic int next_random(int span);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return int'(seed >> 8) % (2 * span + 1) - span;
  endfunction

  function automatic void fill_words(int value);
    foreach (words[e])
      words[e] = 12'(value);
  endfunction

  function automatic void fill_noise(int span);
    foreach (words[e])
      words[e] = 12'(next_random(span));
  endfunction

  // ---------------------------------------------------------------------------
  // One channel by hand
  // ---------------------------------------------------------------------------

  // Electrode 0 is held at 0 and electrodes 2 to 128 carry b, so channel 0
  // sees d = a1 and S = a1 + 127 b. With CM_SHIFT = 0 the high-pass gives
  // S[n] - S[n-1], and tap 1 at delay 1 adds CM[n-1]. The other taps stay
  // stale for the whole case.
  task automatic test_channel();
    prx_model m;
    prx_cfg_t cfg;
    int       a1       [8] = '{2000, -2000,  2000,  2000, 1000, -2000,  2000, -2000};
    int       b        [8] = '{   0,  1500,     0, -1500, 2000,  -500, -1500,  -500};
    int       x0_want  [8] = '{0,  32767, -32768, -32768,  32767, -32768, -32768,  32767};
    int       x1_want  [8] = '{0,      0,  32767, -32768, -32768,  32767, -32768, -32768};
    longint   sum_want [8] = '{0, 0, 0, 64'sd8388378624, -64'sd25164820487, 64'sd25164308488,
                               -64'sd41939795968, 64'sd402623593819};
    int       y_want   [8] = '{2000, -2000, 2000, -6000, 24999, -25999, 32767, -32768};
    int       w0_want  [8] = '{0, 0, -255993, -511993,  256007,  3455781,  6783653,  2589477};
    int       w1_want  [8] = '{0, 0,       0,  255992, 1023992, -2175880, -5503651, -8388608};

    m   = new();
    cfg = base_cfg();
    cfg.mu       = 4'd0;
    cfg.cm_shift = 4'd0;
    cfg.cm_gain  = 3'd0;
    for (int t = 1; t < 16; t++)
      cfg.delay[0][t] = 8'd200;
    cfg.delay[0][1] = 8'd1;
    m.start_frame(cfg);

    for (int n = 0; n < 8; n++) begin
      fill_words(b[n]);
      words[0] = 12'sd0;
      words[1] = 12'(a1[n]);
      m.sample(words);
      expect_equal($sformatf("channel d[%0d]", n),   m.d_last(0),   a1[n]);
      expect_equal($sformatf("channel x0[%0d]", n),  m.x_last(0),   x0_want[n]);
      expect_equal($sformatf("channel x1[%0d]", n),  m.x_last(1),   x1_want[n]);
      expect_equal($sformatf("channel sum[%0d]", n), m.sum_last(0), sum_want[n]);
      expect_equal($sformatf("channel y[%0d]", n),   m.y_last(0),   y_want[n]);
      expect_equal($sformatf("channel w0[%0d]", n),  m.weight(0, 0), w0_want[n]);
      expect_equal($sformatf("channel w1[%0d]", n),  m.weight(0, 1), w1_want[n]);
    end

    // The lane rounds sum / 2^20 to the nearest integer, ties up
    // (specification 2.4, from ECO 2).
    // n = 3: sum / 2^20 = 7999.78 gives 8000, y = 2000 - 8000
    // n = 4: sum / 2^20 = -23999.04 gives -23999, y = 1000 + 23999
    //        w0 = -511993 + (-6000 * -32768 >>> 8) = -511993 + 768000
    // n = 5: sum / 2^20 = 23998.55 gives 23999, y = -2000 - 23999
    // n = 7: w1 = -5503651 + (32767 * -32768 >>> 8) = -9697827 saturates
    $display("channel: y = %0d, w1 = %0d (saturated)", m.y_last(0), m.weight(0, 1));
  endtask

  // ---------------------------------------------------------------------------
  // NCO table
  // ---------------------------------------------------------------------------

  task automatic test_nco();
    prx_model m;
    prx_cfg_t cfg;
    int       y;

    m = new();
    expect_equal("T[0]",   m.nco_table(0),   13);
    expect_equal("T[1]",   m.nco_table(1),   38);
    expect_equal("T[126]", m.nco_table(126), 2047);
    expect_equal("T[127]", m.nco_table(127), 2047);
    expect_equal("sin(0)", m.nco_sin(0),   13);
    expect_equal("cos(0)", m.nco_cos(0),   2047);
    for (int u = 0; u < 128; u++) begin
      expect_equal($sformatf("sin q1 u=%0d", u), m.nco_sin(128 + u), m.nco_sin(127 - u));
      expect_equal($sformatf("sin q2 u=%0d", u), m.nco_sin(256 + u), -m.nco_sin(u));
      expect_equal($sformatf("sin q3 u=%0d", u), m.nco_sin(384 + u), -m.nco_sin(127 - u));
    end
    for (int u = 0; u < 512; u++)
      expect_equal($sformatf("cos u=%0d", u), m.nco_cos(u), m.nco_sin((u + 128) % 512));

    // phase 0 at the first sample, then one advance of 3/4 turn
    cfg = base_cfg();
    cfg.nco_inc[0][2] = 24'hC00000;
    cfg.nco_inc[1][2] = 24'h400000;
    m.start_frame(cfg);
    fill_words(0);
    words[6] = -12'sd37;
    m.sample(words);
    y = -37;
    expect_equal("I tone 2, first sample", m.acc(5, 2, 0), (y * 2047) >>> 4);
    expect_equal("Q tone 2, first sample", m.acc(5, 2, 1), (y * 13) >>> 4);
    m.sample(words);
    expect_equal("I tone 2, second sample", m.acc(5, 2, 0), ((y * 2047) >>> 4) + ((y * m.nco_cos(384)) >>> 4));
    expect_equal("Q tone 2, second sample", m.acc(5, 2, 1), ((y * 13) >>> 4) + ((y * -2047) >>> 4));

    // phase 0 again after a switch, then a quarter turn on B
    m.flush(0);
    m.switch_protocol();
    m.sample(words);
    expect_equal("I tone 2, first sample on B", m.acc(5, 2, 0), (y * 2047) >>> 4);
    m.sample(words);
    expect_equal("I tone 2, second sample on B", m.acc(5, 2, 0), ((y * 2047) >>> 4) + ((y * -13) >>> 4));
    expect_equal("Q tone 2, second sample on B", m.acc(5, 2, 1), ((y * 13) >>> 4) + ((y * 2047) >>> 4));
  endtask

  // ---------------------------------------------------------------------------
  // Dumps, flags and the partition's dump order
  // ---------------------------------------------------------------------------

  task automatic test_dump();
    prx_model  m;
    prx_cfg_t  cfg;
    prx_cfg_t  other_cfg;
    bit        seen [256];
    bit [31:0] snapshot [1024];
    int        expected_dumps;

    // partition dump order
    foreach (seen[a])
      seen[a] = 0;
    for (int i = 0; i < 256; i++)
      seen[dump_address(i)] = 1;
    foreach (seen[a])
      expect_true($sformatf("dump address %0d covered", a), seen[a]);
    expect_equal("dump word 7",  dump_address(7),  7);
    expect_equal("dump word 8",  dump_address(8),  128);
    expect_equal("dump word 16", dump_address(16), 8);
    expect_equal("dump word 255", dump_address(255), 255);

    // two symbols, a switch, two symbols, and a START that has no effect
    m   = new();
    cfg = base_cfg();
    other_cfg = base_cfg();
    other_cfg.samples = 8'd16;
    m.start_frame(cfg);
    expected_dumps = 0;
    for (int segment = 0; segment < 2; segment++) begin
      for (int n = 0; n < 16; n++) begin
        if (n == 8) begin
          for (int w = 0; w < 1024; w++)
            snapshot[w] = m.acc(w / 8, (w / 2) % 4, w % 2);
          expect_equal("queue before a dump", m.result_q.size(), 1024 * expected_dumps);
        end
        if (n == 3)
          m.start_frame(other_cfg);
        fill_noise(1500);
        m.sample(words);
        expect_equal("ctl_frame_first", m.frame_first_last(), n == 0);
        expect_equal("ctl_sym_first",   m.sym_first_last(),   n % 8 == 0);
        if (n == 8) begin
          expected_dumps++;
          expect_equal("queue after a dump", m.result_q.size(), 1024 * expected_dumps);
          for (int w = 0; w < 1024; w++)
            expect_equal($sformatf("dump word %0d", w), m.result_q[1024 * (expected_dumps - 1) + w], snapshot[w]);
        end
      end
      for (int w = 0; w < 1024; w++)
        snapshot[w] = m.acc(w / 8, (w / 2) % 4, w % 2);
      m.flush(segment == 1);
      expected_dumps++;
      expect_equal("symbols after flush", m.symbols_dumped, expected_dumps);
      for (int w = 0; w < 1024; w++)
        expect_equal($sformatf("flush word %0d", w), m.result_q[1024 * (expected_dumps - 1) + w], snapshot[w]);
      expect_equal("accumulator cleared", m.acc(77, 3, 1), 0);
      if (segment == 0) begin
        expect_true("running after a segment flush", m.running());
        m.switch_protocol();
        expect_equal("protocol after switch", m.protocol(), 1);
      end
    end
    expect_true("stopped after the frame flush", !m.running());
    expect_equal("queue at the end", m.result_q.size(), 4096);

    // a repeated flush dumps nothing
    m.flush(1);
    expect_equal("symbols after a second flush", m.symbols_dumped, 4);
  endtask

  // ---------------------------------------------------------------------------
  // Stale taps after a segment start
  // ---------------------------------------------------------------------------

  task automatic test_stale();
    prx_model m;
    prx_cfg_t cfg;
    int       cm [300];

    m   = new();
    cfg = base_cfg();
    cfg.samples = 8'd64;
    cfg.delay[0][1]  = 8'd1;
    cfg.delay[0][15] = 8'd255;

    // fill the whole history with live values
    m.start_frame(cfg);
    for (int n = 0; n < 320; n++) begin
      fill_noise(1800);
      m.sample(words);
    end
    expect_true("history holds live values", m.x_last(15) != 0 && m.cm_last() != 0);
    m.flush(1);

    m.start_frame(cfg);
    expect_equal("tap 1 delay", m.tap_delay(1), 1);
    expect_equal("tap 15 delay", m.tap_delay(15), 255);
    for (int n = 0; n < 300; n++) begin
      fill_noise(1800);
      m.sample(words);
      cm[n] = m.cm_last();
      expect_equal($sformatf("x1 at sample %0d", n),  m.x_last(1),  (n >= 1) ? cm[n - 1] : 0);
      expect_equal($sformatf("x8 at sample %0d", n),  m.x_last(8),  (n >= 64) ? cm[n - 64] : 0);
      expect_equal($sformatf("x15 at sample %0d", n), m.x_last(15), (n >= 255) ? cm[n - 255] : 0);
    end
    expect_equal("first CM of the segment", cm[0], 0);
    expect_true("x15 live after 256 samples", m.x_last(15) != 0);
  endtask

  // ---------------------------------------------------------------------------
  // CM high-pass start
  // ---------------------------------------------------------------------------

  // S0 = 42510 and a step of 16 on every electrode adds 2064. With k = 4:
  //   n = 4: h = 2064, CM = 2064 >>> 2 = 516
  //   n = 5: A = 16 S0 + 2064, h = S0 + 2064 - (S0 + 129) = 1935
  //   n = 7: A = 16 S0 + 5814, h = S0 - 2064 - (S0 + 363) = -2427, CM = -607
  task automatic test_cm();
    prx_model m;
    prx_cfg_t cfg;
    int       offset [9] = '{0, 0, 0, 0, 16, 16, 16, -16, -16};
    int       cm_want [9] = '{0, 0, 0, 0, 516, 483, 453, -607, -569};

    m   = new();
    cfg = base_cfg();
    cfg.cm_shift = 4'd4;
    cfg.cm_gain  = 3'd2;
    m.start_frame(cfg);
    for (int n = 0; n < 9; n++) begin
      foreach (words[e])
        words[e] = 12'(300 + 10 * (e % 7) + offset[n]);
      m.sample(words);
      expect_equal($sformatf("CM[%0d]", n), m.cm_last(), cm_want[n]);
    end

    // a new segment on another DC level starts at zero again
    m.flush(0);
    m.switch_protocol();
    fill_words(-900);
    for (int n = 0; n < 4; n++) begin
      m.sample(words);
      expect_equal($sformatf("CM after switch [%0d]", n), m.cm_last(), 0);
    end
    expect_equal("tap 3 from DELAY_B", m.tap_delay(3), 18);
    m.flush(1);
  endtask

  // ---------------------------------------------------------------------------
  // Line period
  // ---------------------------------------------------------------------------

  task automatic advance_to(prx_model m, ref int period, input int target);
    while (period < target) begin
      period++;
      fill_noise(100);
      m.sample(words);
    end
  endtask

  // Edge k falls at start + k * spacing + jitter, in periods, and belongs to
  // the period that began last before it. Returns the periods of the first
  // and the last edge, whose difference is the sum of the counts between.
  task automatic run_lines(prx_model m, ref int period, input real start, input real spacing,
                           input int first, input int count, output int first_period, output int last_period);
    real jitter [8] = '{0.10, -0.25, 0.30, -0.05, 0.20, -0.30, 0.05, -0.15};
    int  target;

    for (int k = first; k < first + count; k++) begin
      target = int'($floor(start + k * spacing + jitter[k % 8]));
      advance_to(m, period, target);
      m.line_edge();
      if (k == first)
        first_period = target;
      last_period = target;
    end
  endtask

  task automatic test_line();
    prx_model m;
    prx_cfg_t cfg;
    int       period;
    int       first;
    int       last;
    int       first_b;
    int       l_a;
    int       l_b;
    int       dumps;

    m   = new();
    cfg = base_cfg();
    cfg.line_locked = 1;
    cfg.samples     = 8'd64;
    cfg.symbols     = 8'd0;
    for (int t = 1; t < 16; t++)
      cfg.delay[1][t] = 8'(6 * t);

    // no period yet, so register delays
    m.start_frame(cfg);
    period = 0;
    expect_true("L invalid after reset", !m.period_valid());
    expect_equal("tap 3 from DELAY_A", m.tap_delay(3), 24);

    // 7.70 samples per line, the first edge only starts the count
    run_lines(m, period, 3.4, 7.70, 0, 16, first, last);
    expect_true("L invalid after 15 lines", !m.period_valid());
    run_lines(m, period, 3.4, 7.70, 16, 1, first_b, last);
    expect_true("L valid after 16 lines", m.period_valid());
    l_a = m.line_period();
    expect_equal("L for 7.70 samples per line", l_a, 123);
    expect_equal("L as the sum of the counts", l_a, last - first);
    expect_equal("tap 3 holds inside the segment", m.tap_delay(3), 24);

    // A to B, after ten lines of a partial sum
    run_lines(m, period, 3.4, 7.70, 17, 10, first, last);
    m.flush(0);
    m.switch_protocol();
    l_b = (l_a * 47262 + 32768) >> 16;
    expect_equal("L converted A to B", m.line_period(), 89);
    expect_equal("L converted A to B, formula", m.line_period(), l_b);
    for (int t = 1; t < 16; t++)
      expect_equal($sformatf("line-locked tap %0d on B", t), m.tap_delay(t), (t * 89 + 8) >> 4);
    expect_equal("tap 15 on B", m.tap_delay(15), 83);

    // a fresh measurement on B at 5.553 samples per line, whose last edge
    // falls in the segment's last sample period (period 90)
    period = 0;
    run_lines(m, period, 1.3, 5.553, 0, 16, first, last);
    advance_to(m, period, 90);
    m.line_edge();
    m.flush(0);
    expect_equal("L measured on B", m.line_period(), 90 - first);
    expect_equal("L measured on B, value", m.line_period(), 89);
    $display("line: L on A = %0d (%.4f samples), converted to B = %0d, measured on B = %0d",
             l_a, l_a / 16.0, l_b, m.line_period());

    // B to A inside the frame, then an empty segment ends it
    dumps = m.symbols_dumped;
    m.switch_protocol();
    expect_equal("L converted B to A in a frame", m.line_period(), 123);
    expect_equal("line-locked tap 1 on A", m.tap_delay(1), 8);
    expect_equal("line-locked tap 15 on A", m.tap_delay(15), 115);
    m.flush(1);
    expect_equal("no dump from an empty segment", m.symbols_dumped, dumps);

    // idle switches, A to B and back, with an idle edge that is ignored
    m.switch_protocol();
    expect_equal("L converted A to B while idle", m.line_period(), 89);

    l_b = m.line_period();
    m.line_edge();
    m.switch_protocol();
    expect_equal("protocol A again", m.protocol(), 0);
    expect_equal("L converted B to A", m.line_period(), 123);
    expect_equal("L converted B to A, formula", m.line_period(), (l_b * 90877 + 32768) >> 16);

    // delays from the converted L at the next frame
    m.start_frame(cfg);
    expect_equal("line-locked tap 2 on A", m.tap_delay(2), 15);

    // a count over 4095 discards the sum, 4095 itself is kept
    period = 0;
    run_lines(m, period, 1.5, 5.0, 0, 16, first, last);
    run_lines(m, period, last + 4100.5, 6.0, 0, 17, first, last);
    expect_equal("L after a discarded sum", m.line_period(), 96);
    run_lines(m, period, last + 6.5, 6.0, 0, 15, first, last);
    run_lines(m, period, last + 4095.5, 6.0, 0, 1, first, last);
    expect_equal("L with a line of 4095", m.line_period(), 15 * 6 + 4095);

    // 15 lines before the frame ends, and an idle edge does not close the 16th
    run_lines(m, period, last + 6.5, 6.0, 0, 15, first, last);
    advance_to(m, period, last + 5);
    m.flush(1);
    m.line_edge();
    expect_equal("L after an idle edge", m.line_period(), 15 * 6 + 4095);

    // register delays while not line-locked, though L is valid
    cfg.line_locked = 0;
    m.start_frame(cfg);
    expect_equal("tap 5 from DELAY_A", m.tap_delay(5), 40);
    m.flush(1);
    cfg.line_locked = 1;

    // conversions near a rounding step, and the saturation
    expect_equal("156 A to B", convert_period(156, 1), 113);
    expect_equal("529 A to B", convert_period(529, 1), 381);
    expect_equal("353 B to A", convert_period(353, 0), 489);
    expect_equal("772 B to A", convert_period(772, 0), 1071);
    expect_equal("65520 B to A", convert_period(65520, 0), 65535);

    // line-locked delays saturate at 255
    m.start_frame(cfg);
    expect_equal("tap 1 from a long line", m.tap_delay(1), 255);
    m.flush(1);
  endtask

  // ---------------------------------------------------------------------------
  // Line edge between the flush before a switch and the next segment
  // ---------------------------------------------------------------------------

  // Specification 2.8 takes edges only from a segment start to the end of
  // its flush period. A frame of 8 samples a symbol with no symbol count
  // has edges after sample periods 2, 4, ... 32, which leave 15 lines of 2
  // periods summed, and its flush period 33 ends the segment before an
  // in-frame switch. An edge after that flush would close a 16th line of
  // 15 x 2 + 1 periods, L = 31 and 22 once converted to B. It is ignored,
  // and the first edge of the next segment only starts the count.
  task automatic test_line_gap();
    prx_model m;
    prx_cfg_t cfg;
    int       period;
    bit       gap_valid;
    int       gap_period;

    m   = new();
    cfg = base_cfg();
    cfg.samples = 8'd8;
    cfg.symbols = 8'd0;
    m.start_frame(cfg);
    for (period = 1; period <= 32; period++) begin
      fill_noise(100);
      m.sample(words);
      if (period % 2 == 0)
        m.line_edge();
    end
    expect_true("line gap: L invalid after 15 lines", !m.period_valid());
    m.flush(0);
    m.line_edge();
    gap_valid  = m.period_valid();
    gap_period = m.line_period();
    expect_true("line gap: edge after the flush ignored", !gap_valid);
    expect_equal("line gap: L after the edge", gap_period, 0);
    m.switch_protocol();
    expect_equal("line gap: protocol B", m.protocol(), 1);
    expect_true("line gap: L invalid after the switch", !m.period_valid());
    expect_equal("line gap: L after the switch", m.line_period(), 0);
    $display("line gap: after the gap edge valid %0d, L = %0d; after the switch valid %0d, L = %0d",
             gap_valid, gap_period, m.period_valid(), m.line_period());

    // in B, edges after sample periods 1, 4, ... 46 start the count and
    // close 15 lines of 3, and the edge after period 49 the 16th
    for (period = 1; period <= 49; period++) begin
      fill_noise(100);
      m.sample(words);
      if (period % 3 == 1 && period < 49)
        m.line_edge();
    end
    expect_true("line gap: L invalid after 15 lines in B", !m.period_valid());
    m.line_edge();
    expect_true("line gap: L valid after 16 lines in B", m.period_valid());
    expect_equal("line gap: L measured in B", m.line_period(), 48);
    $display("line gap: L measured in B = %0d", m.line_period());
    m.flush(1);
  endtask

  // ---------------------------------------------------------------------------
  // Training window
  // ---------------------------------------------------------------------------

  task automatic test_train();
    prx_model m;
    prx_cfg_t cfg;
    int       weights_end [5][4];

    m   = new();
    cfg = base_cfg();
    cfg.samples = 8'd16;
    cfg.train   = 8'd2;
    m.start_frame(cfg);
    for (int s = 0; s < 5; s++) begin
      for (int n = 0; n < 16; n++) begin
        fill_noise(1500);
        m.sample(words);
        expect_equal($sformatf("ctl_adapt in symbol %0d", s), m.adapt_last(), s < 2);
      end
      for (int k = 0; k < 4; k++)
        weights_end[s][k] = m.weight(37 * k, k % 2);
    end
    m.flush(1);
    for (int k = 0; k < 4; k++) begin
      expect_true($sformatf("weight %0d adapts in symbol 0", k), weights_end[0][k] != 0);
      expect_true($sformatf("weight %0d adapts in symbol 1", k), weights_end[1][k] != weights_end[0][k]);
      for (int s = 2; s < 5; s++)
        expect_equal($sformatf("weight %0d holds in symbol %0d", k, s), weights_end[s][k], weights_end[1][k]);
    end

    // TRAIN = 255 adapts past symbol 255
    cfg.samples = 8'd8;
    cfg.train   = 8'd255;
    m.start_frame(cfg);
    for (int n = 0; n < 8 * 260; n++) begin
      fill_noise(200);
      m.sample(words);
    end
    expect_true("ctl_adapt in symbol 259", m.adapt_last());
    m.flush(1);
  endtask

  // ---------------------------------------------------------------------------
  // Display noise and a pen tone
  // ---------------------------------------------------------------------------

  // Every electrode carries the same display noise with its own gain and DC
  // offset, and electrode 40 carries a pen tone on tone 1 from symbol PEN_FROM
  // on. Channel 40 sees the tone with a negative sign, channel 39 positive.
  localparam int  PEN_FROM    = 6;
  localparam int  PEN_SYMBOLS = 12;
  localparam real PEN_LEVEL   = 120.0;

  task automatic run_pen(input int train, output real noise [PEN_SYMBOLS], output real pen [PEN_SYMBOLS]);
    prx_model m;
    prx_cfg_t cfg;
    real      gain [129];
    real      display;
    real      tone;
    int       s;
    real      power;
    int       count;

    m   = new();
    cfg = base_cfg();
    cfg.samples  = 8'd64;
    cfg.symbols  = 8'(PEN_SYMBOLS);
    cfg.train    = 8'(train);
    cfg.mu       = 4'd1;
    cfg.cm_shift = 4'd6;
    cfg.cm_gain  = 3'd4;
    for (int i = 0; i < 4; i++)
      cfg.nco_inc[0][i] = 24'(4 + 2 * i) << 18;
    for (int e = 0; e < 129; e++)
      gain[e] = 1.0 + 0.2 * $sin(0.9 * e) + 0.1 * $cos(2.3 * e);

    seed = 32'd12345;
    m.start_frame(cfg);
    for (int n = 0; n < 64 * PEN_SYMBOLS; n++) begin
      display = real'(next_random(600));
      tone = (n / 64 >= PEN_FROM) ? PEN_LEVEL * $sin(2.0 * 3.14159265358979 * 6.0 * (n % 64) / 64.0 + 0.7) : 0.0;
      for (int e = 0; e < 129; e++)
        words[e] = 12'($rtoi(gain[e] * display + 200.0 + 3.0 * e + (e == 40 ? tone : 0.0) + 1000.5) - 1000);
      m.sample(words);
    end
    m.flush(1);

    for (s = 0; s < PEN_SYMBOLS; s++) begin
      power = 0.0;
      count = 0;
      for (int c = 0; c < 128; c++) begin
        if (c == 39 || c == 40)
          continue;
        for (int k = 0; k < 8; k++) begin
          real v;
          v = real'($signed(m.result_q[1024 * s + 8 * c + k]));
          power += v * v;
          count++;
        end
      end
      noise[s] = $sqrt(power / count);
      pen[s] = $sqrt($pow(real'($signed(m.result_q[1024 * s + 8 * 40 + 2])), 2) +
                     $pow(real'($signed(m.result_q[1024 * s + 8 * 40 + 3])), 2));
    end
  endtask

  task automatic test_pen();
    real noise_open  [PEN_SYMBOLS];
    real pen_open    [PEN_SYMBOLS];
    real noise_train [PEN_SYMBOLS];
    real pen_train   [PEN_SYMBOLS];
    real pen_ideal;

    // |I + jQ| of a tone of amplitude a over N samples is a * 2047 * N / 32
    pen_ideal = PEN_LEVEL * 2047.0 * 64.0 / 32.0;

    run_pen(0, noise_open, pen_open);
    run_pen(PEN_FROM, noise_train, pen_train);
    $display("pen: symbol  noise rms (no training)  noise rms (trained)  pen |IQ| (no training)  pen |IQ| (trained)  ideal %.0f", pen_ideal);
    for (int s = 0; s < PEN_SYMBOLS; s++)
      $display("pen: %6d  %22.1f  %19.1f  %22.1f  %18.1f", s, noise_open[s], noise_train[s], pen_open[s], pen_train[s]);

    for (int s = PEN_FROM; s < PEN_SYMBOLS; s++) begin
      expect_true($sformatf("noise falls by 20 dB in symbol %0d", s), noise_train[s] * 10.0 < noise_open[s]);
      expect_true($sformatf("pen survives in symbol %0d", s),
                  pen_train[s] > 0.95 * pen_ideal && pen_train[s] < 1.05 * pen_ideal);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors = 0;
    seed   = 32'd1;
    test_channel();
    test_nco();
    test_dump();
    test_stale();
    test_cm();
    test_line();
    test_line_gap();
    test_train();
    test_pen();
    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL\t%0d", errors);
      $error("model self-test: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
