// -----------------------------------------------------------------------------
// prx_lane_rounding_tb.sv  Rounding of y at the partition ports
// -----------------------------------------------------------------------------

module prx_lane_rounding_tb;

  import prx_model_pkg::*;
  import prx_tb_pkg::prx_rng;

  localparam real    PERIOD_NS   = 7.512;
  localparam real    WATCHDOG_NS = 3.0e6;
  localparam int     LOCAL       = 32;
  localparam int     WORDS       = 33;
  localparam int     DUMP_WORDS  = 256;
  localparam int     FREE        = 32'h7FFF_FFFF;
  localparam longint UNIT        = 64'sd1 <<< 20;
  localparam longint HALF        = 64'sd1 <<< 19;
  localparam int     Y_HIGH      = 32767;
  localparam int     Y_LOW       = -32768;
  localparam int     TAP_HIGH    = 32767;
  localparam int     TAP_LOW     = -32768;
  localparam int     SUM_LIMIT   = 110000;
  localparam int     P_LIMIT     = 524000;
  localparam int     MEASURED    = 128;
  localparam real    BIAS_LIMIT  = 0.05;

  // Kinds of period
  localparam int PRIME  = 0;
  localparam int SAMPLE = 1;
  localparam int FLUSH  = 2;

  // Cases by the sum's fraction and by the output limits
  localparam int ZERO         = 0;
  localparam int EXACT        = 1;
  localparam int CLEAR        = 2;
  localparam int TIE_POSITIVE = 3;
  localparam int TIE_NEGATIVE = 4;
  localparam int SET          = 5;
  localparam int HIGH_ROUNDED = 6;
  localparam int HIGH_CLAMPED = 7;
  localparam int LOW_ROUNDED  = 8;
  localparam int LOW_CLAMPED  = 9;
  localparam int CASES        = 10;

  // Fewest checks of each case for the run to count
  localparam int CASE_MINIMUM [CASES] = '{0, 16, 200, 16, 16, 200, 3, 3, 3, 3};

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  logic                 clk             = 1'b0;
  logic                 rst_n           = 1'b0;
  logic [WORDS*12-1:0]  afe_data        = '0;
  logic [17:0]          cm_psum;
  logic                 bc_valid        = 1'b0;
  logic [4:0]           bc_addr         = '0;
  logic [15:0]          bc_data         = '0;
  logic                 ctl_sample      = 1'b0;
  logic                 ctl_flush       = 1'b0;
  logic                 ctl_sym_first   = 1'b0;
  logic                 ctl_frame_first = 1'b0;
  logic                 ctl_adapt       = 1'b0;
  logic [3:0]           ctl_mu          = '0;
  logic                 acc_valid;
  logic [31:0]          acc_data;
  logic [7:0]           scan_out;

  prx_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_data        (afe_data),
    .cm_psum         (cm_psum),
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
    .acc_valid       (acc_valid),
    .acc_data        (acc_data),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct {
    int     frame;
    int     index;
    bit     measured;
    int     d   [LOCAL];
    longint sum [LOCAL];
    int     y   [LOCAL];
  } record_t;

  prx_model    model;
  prx_cfg_t    cfg;
  prx_rng      rng;
  record_t     records [$];
  int          dump_records [$];
  logic [31:0] dut_words [$];
  int          errors      = 0;
  int          frame       = 0;
  int          last_record = -1;
  int          segment_sample;
  int          electrode_sum;
  bit          watching    = 1'b0;

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %.0f ns: %s", $realtime / 1ns, message);
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      quotient--;
    return quotient;
  endfunction

  function automatic longint modulo(longint value, longint divisor);
    return value - floor_div(value, divisor) * divisor;
  endfunction

  function automatic int clamp(longint value, longint low, longint high);
    return int'((value < low) ? low : (value > high) ? high : value);
  endfunction

  // ---------------------------------------------------------------------------
  // Dumps
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (watching) begin
      if (acc_valid === 1'b1) begin
        if ($isunknown(acc_data))
          error($sformatf("acc_data is %h in dump word %0d", acc_data, dut_words.size()));
        dut_words.push_back(acc_data);
      end else if (acc_valid !== 1'b0) begin
        error($sformatf("acc_valid is %b", acc_valid));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Periods
  // ---------------------------------------------------------------------------

  // Runs from the edge before the period's edge -1 to its edge 254, with
  // every input changed on the falling edge ahead of the edge that takes it
  task automatic drive_period(int kind, logic signed [11:0] words [129], logic [15:0] broadcast [24]);
    @(negedge clk);
    ctl_sample      = (kind != PRIME);
    ctl_flush       = (kind == FLUSH);
    ctl_sym_first   = (kind == SAMPLE) && model.sym_first_last();
    ctl_frame_first = (kind == SAMPLE) && model.frame_first_last();
    ctl_adapt       = (kind == SAMPLE) && model.adapt_last();

    @(negedge clk);
    ctl_sample      = 1'b0;
    ctl_flush       = 1'b0;
    ctl_sym_first   = 1'b0;
    ctl_frame_first = 1'b0;
    ctl_adapt       = 1'b0;
    if (kind == SAMPLE)
      for (int e = 0; e < WORDS; e++)
        afe_data[12*e +: 12] = words[e];

    // Broadcast word j is taken at edge 6 + j
    for (int edge_count = 0; edge_count < 254; edge_count++) begin
      @(negedge clk);
      if (kind == SAMPLE && edge_count >= 5 && edge_count < 29) begin
        bc_valid = 1'b1;
        bc_addr  = 5'(edge_count - 5);
        bc_data  = broadcast[edge_count - 5];
      end else begin
        bc_valid = 1'b0;
      end
    end
  endtask

  task automatic idle_period();
    logic signed [11:0] words [129];
    logic [15:0]        broadcast [24];
    drive_period(PRIME, words, broadcast);
  endtask

  task automatic start_frame(prx_cfg_t frame_cfg);
    cfg = frame_cfg;
    frame++;
    ctl_mu = cfg.mu;
    model.start_frame(cfg);
    segment_sample = 0;
    electrode_sum  = 0;
    idle_period();
  endtask

  task automatic end_frame();
    logic signed [11:0] words [129];
    logic [15:0]        broadcast [24];
    int                 dumped;
    dumped = model.result_q.size();
    model.flush(1'b1);
    if (model.result_q.size() != dumped)
      dump_records.push_back(last_record);
    drive_period(FLUSH, words, broadcast);
    idle_period();
  endtask

  // ---------------------------------------------------------------------------
  // Electrodes
  // ---------------------------------------------------------------------------

  // Electrodes 0 to 32 from the differences of partition 0, where FREE
  // leaves a difference to this function. A free difference ahead of a run
  // of given ones centers that run in the word range.
  function automatic void place_electrodes(int needed [LOCAL], ref int a [WORDS]);
    for (int e = 0; e < WORDS; e++) begin
      if (e == 0 || needed[e-1] == FREE) begin
        int run_low  = 0;
        int run_high = 0;
        int offset   = 0;
        for (int c = e; c < LOCAL && needed[c] != FREE; c++) begin
          offset  += needed[c];
          run_low  = (offset < run_low) ? offset : run_low;
          run_high = (offset > run_high) ? offset : run_high;
        end
        if (run_high - run_low > 4095)
          $fatal(1, "differences from channel %0d do not fit the electrode range", e);
        if (e < LOCAL && needed[e] != FREE)
          a[e] = -((run_high + run_low) / 2);
        else
          a[e] = rng.range(-1800, 1800);
      end else begin
        a[e] = a[e-1] + needed[e-1];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  // The CM shift of 0 makes CM[n] = S[n] - S[n-1] after a segment's first
  // sample, whose CM is 0, so the sum S of all electrodes is stepped by cm.
  // Electrodes 33 to 128 carry what partition 0's words leave of S.
  task automatic sample(int cm, int needed [LOCAL], bit measured = 1'b0);
    logic signed [11:0] words [129];
    logic [15:0]        broadcast [24];
    int                 a [WORDS];
    int                 total;
    int                 rest;
    int                 share;
    int                 extra;
    int                 dumped;
    record_t            record;

    if (segment_sample == 0)
      cm = 0;
    total = electrode_sum + cm;
    if (total > SUM_LIMIT || total < -SUM_LIMIT)
      $fatal(1, "electrode sum %0d out of the planned range", total);

    place_electrodes(needed, a);
    rest = total;
    for (int e = 0; e < WORDS; e++) begin
      words[e] = 12'(a[e]);
      rest    -= a[e];
    end
    share = rest / 96;
    extra = rest - share * 96;
    for (int e = WORDS; e < 129; e++) begin
      int step = (extra > 0) ? 1 : (extra < 0) ? -1 : 0;
      words[e] = 12'(share + step);
      extra   -= step;
    end

    // Model first, for the flags, taps and expected dump
    dumped = model.result_q.size();
    model.sample(words);
    if (model.x_last(0) != 16'(cm))
      $fatal(1, "sample %0d: model CM %0d, planned %0d", segment_sample, model.x_last(0), cm);

    record.frame    = frame;
    record.index    = segment_sample;
    record.measured = measured;
    for (int c = 0; c < LOCAL; c++) begin
      record.d[c]   = model.d_last(c);
      record.sum[c] = model.sum_last(c);
      record.y[c]   = model.y_last(c);
      if (record.d[c] != a[c+1] - a[c])
        $fatal(1, "sample %0d: model difference %0d of channel %0d, planned %0d",
               segment_sample, record.d[c], c, a[c+1] - a[c]);
    end
    records.push_back(record);
    if (model.result_q.size() != dumped)
      dump_records.push_back(last_record);
    last_record = records.size() - 1;

    // Taps, then cosine and sine of each tone before the sample's advance
    for (int t = 0; t < 16; t++)
      broadcast[t] = model.x_last(t);
    for (int i = 0; i < 4; i++) begin
      longint phase;
      int     u;
      phase = (longint'(segment_sample) * cfg.nco_inc[0][i]) & 64'hFF_FFFF;
      u     = int'(phase >> 15);
      broadcast[16 + 2*i] = 16'(model.nco_cos(u));
      broadcast[17 + 2*i] = 16'(model.nco_sin(u));
    end

    drive_period(SAMPLE, words, broadcast);
    electrode_sum = total;
    segment_sample++;
  endtask

  function automatic void all_free(ref int needed [LOCAL]);
    for (int c = 0; c < LOCAL; c++)
      needed[c] = FREE;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed frame
  // ---------------------------------------------------------------------------

  // Differences of the training sample, in pairs of opposite sign, so that
  // every weight of channel c is 64 * E[c] and its sum 64 * E[c] * P with
  // P = CM[n] + 15 * CM[n-1]: tap 0 reads CM[n], and taps 1 to 15 have a
  // delay of 1
  localparam int TRAINING [16] = '{1, 3, 2, 5, 4, 7, 6, 2047, 1365, 1024, 777, 333, 101, 12, 2046, 1023};

  localparam int UPPER_2047 = 14;
  localparam int UPPER_2046 = 28;

  function automatic int training_difference(int channel);
    return (channel % 2 == 0) ? TRAINING[channel / 2] : -TRAINING[channel / 2];
  endfunction

  // Brings S back to 0 in steps of at most the CM range
  task automatic settle();
    int needed [LOCAL];
    all_free(needed);
    while (electrode_sum != 0)
      sample(clamp(-longint'(electrode_sum), TAP_LOW + 1, TAP_HIGH), needed);
  endtask

  // Reaches P with a setup sample c1 and the directed sample P - 15 * c1,
  // with c1 chosen to end near S = 0
  task automatic reach(int p, int needed [LOCAL]);
    int free_needed [LOCAL];
    int low;
    int high;
    int first;
    all_free(free_needed);
    repeat (2) begin
      low   = int'(floor_div(p - TAP_HIGH + 14, 15));
      high  = int'(floor_div(p - TAP_LOW, 15));
      low   = (low < TAP_LOW) ? TAP_LOW : low;
      high  = (high > TAP_HIGH) ? TAP_HIGH : high;
      first = clamp(floor_div(longint'(electrode_sum) + p, 14), low, high);
      if (low <= high && (electrode_sum + first) <= SUM_LIMIT && (electrode_sum + first) >= -SUM_LIMIT
          && (electrode_sum + p - 14 * first) <= SUM_LIMIT && (electrode_sum + p - 14 * first) >= -SUM_LIMIT)
        break;
      settle();
    end
    sample(first, free_needed);
    sample(p - 15 * first, needed);
  endtask

  // A P and the differences of a channel pair that put the exact value of
  // the even channel at upper / 4 and of the odd one at lower / 4. Their
  // sum must be whole, since the two channels' sums are opposite.
  task automatic reach_limits(int channel, int upper, int lower);
    int     needed [LOCAL];
    longint weight;
    longint target;
    longint residue;
    longint p;
    longint ideal;
    bit     found;

    weight  = model.weight(channel, 0);
    target  = -longint'(upper) * (UNIT / 4);
    residue = modulo(target, UNIT);
    ideal   = floor_div(target, weight);
    found   = 1'b0;
    for (longint offset = 0; offset < 40000 && !found; offset++) begin
      for (int side = 0; side < 2 && !found; side++) begin
        p = side ? ideal - offset : ideal + offset;
        if (modulo(weight * p - residue, UNIT) == 0 && p <= P_LIMIT && p >= -P_LIMIT)
          found = 1'b1;
      end
    end
    if (!found)
      $fatal(1, "no P puts channel %0d at %0.2f", channel, upper / 4.0);

    if (modulo(longint'(upper + lower) * (UNIT / 4), UNIT) != 0)
      $fatal(1, "channels %0d and %0d cannot reach %0.2f and %0.2f together", channel, channel + 1,
             upper / 4.0, lower / 4.0);
    all_free(needed);
    needed[channel]     = int'((longint'(upper) * (UNIT / 4) + weight * p) / UNIT);
    needed[channel + 1] = int'((longint'(lower) * (UNIT / 4) - weight * p) / UNIT);
    settle();
    reach(int'(p), needed);

    for (int k = 0; k < 2; k++) begin
      longint exact;
      exact = longint'(records[last_record].d[channel + k]) * UNIT - records[last_record].sum[channel + k];
      if (4 * exact != longint'(k ? lower : upper) * UNIT)
        $fatal(1, "channel %0d reached %0.4f, planned %0.2f", channel + k, real'(exact) / real'(UNIT),
               (k ? lower : upper) / 4.0);
    end
  endtask

  task automatic directed_frame();
    prx_cfg_t frame_cfg;
    int       needed [LOCAL];
    int       targets [$];

    frame_cfg = '{default: '0};
    frame_cfg.samples = 8'd1;
    frame_cfg.train   = 8'd4;
    for (int t = 1; t < 16; t++) begin
      frame_cfg.delay[0][t] = 8'd1;
      frame_cfg.delay[1][t] = 8'd1;
    end
    for (int i = 1; i < 4; i++)
      frame_cfg.nco_inc[0][i] = 24'(rng.next());
    start_frame(frame_cfg);

    // Training: every weight from E[c] * 16384 >>> 8, with all errors 0
    // before, so that the weights do not depend on the rounding
    for (int c = 0; c < LOCAL; c++)
      needed[c] = 0;
    sample(0, needed);
    sample(16384, needed);
    for (int c = 0; c < LOCAL; c++)
      needed[c] = training_difference(c);
    sample(16384, needed);
    all_free(needed);
    sample(-32768, needed);

    for (int c = 0; c < LOCAL; c++)
      for (int t = 0; t < 16; t++)
        if (model.weight(c, t) != 64 * training_difference(c))
          $fatal(1, "weight %0d of channel %0d is %0d after training, expected %0d",
                 t, c, model.weight(c, t), 64 * training_difference(c));

    // Fractions E * P / 16384: ties for odd E at 8192 and its odd
    // multiples, for E = 2 mod 4 at 4096, just either side of a half at
    // 8191 and 8193, whole numbers at 16384
    targets = '{8192, -8192, 4096, -4096, 12288, -12288, 2048, 8191, 8193, -8191, -8193, 16384, -16384,
                16383, 1, -1, 24576, 40960, 253952, -253952, 122880, -131072};
    repeat (10)
      targets.push_back(rng.range(-400000, 400000));
    foreach (targets[k]) begin
      all_free(needed);
      reach(targets[k], needed);
    end

    // Output limits, in quarters of an LSB
    reach_limits(UPPER_2047, 4 * 32766 + 2, -4 * 32767 - 2);
    reach_limits(UPPER_2046, 4 * 32767,     -4 * 32768);
    reach_limits(UPPER_2047, 4 * 32767 + 1, -4 * 32768 - 1);
    reach_limits(UPPER_2046, 4 * 32767 + 2, -4 * 32768 - 2);
    reach_limits(UPPER_2047, 4 * 32767 + 3, -4 * 32768 - 3);
    reach_limits(UPPER_2046, 4 * 32768,     -4 * 32769);
    reach_limits(UPPER_2047, 4 * 32766 + 3, -4 * 32767 - 3);
    reach_limits(UPPER_2046, 4 * 40000 + 2, -4 * 40000 - 2);
    reach_limits(UPPER_2047, 4 * 32766 + 1, -4 * 32767 - 1);

    end_frame();
  endtask

  // ---------------------------------------------------------------------------
  // Random frame
  // ---------------------------------------------------------------------------

  // Tap t delayed by t samples and one training step from random taps and
  // differences, again after errors of 0, then MEASURED samples at fixed
  // weights
  task automatic random_frame();
    prx_cfg_t frame_cfg;
    int       needed [LOCAL];
    int       cm;

    frame_cfg = '{default: '0};
    frame_cfg.mu      = 4'd1;
    frame_cfg.samples = 8'd1;
    frame_cfg.train   = 8'd18;
    for (int t = 1; t < 16; t++) begin
      frame_cfg.delay[0][t] = 8'(t);
      frame_cfg.delay[1][t] = 8'(t);
    end
    for (int i = 1; i < 4; i++)
      frame_cfg.nco_inc[0][i] = 24'(rng.next());
    start_frame(frame_cfg);

    for (int n = 0; n < 18 + MEASURED; n++) begin
      cm = (n < 17) ? rng.range(TAP_LOW + 1, TAP_HIGH) : rng.range(-12000, 12000);
      if (electrode_sum + cm > SUM_LIMIT / 2 || electrode_sum + cm < -SUM_LIMIT / 2)
        cm = -cm;
      for (int c = 0; c < LOCAL; c++)
        needed[c] = (n < 16) ? 0 : FREE;
      sample(cm, needed, n >= 18);
    end

    end_frame();
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // y recovered from the I word of tone 0, whose cosine stays at T[127]
  function automatic int recover_y(logic [31:0] word, int cosine);
    int value;
    int y;
    value = int'(signed'(word));
    y = int'(floor_div(longint'(value) * 16 + cosine - 1, cosine));
    if (((longint'(y) * cosine) >>> 4) != value)
      return FREE;
    return y;
  endfunction

  function automatic string signed_figure(real value);
    return $sformatf("%s%.4f", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
  endfunction

  function automatic int classify(int d, longint sum, int y);
    longint exact;
    longint fraction;
    exact    = longint'(d) * UNIT - sum;
    fraction = modulo(sum, UNIT);
    if (y == Y_HIGH)
      return (2 * exact <= (2 * longint'(Y_HIGH) + 1) * UNIT) ? HIGH_ROUNDED : HIGH_CLAMPED;
    if (y == Y_LOW)
      return (2 * exact > (2 * longint'(Y_LOW) - 1) * UNIT) ? LOW_ROUNDED : LOW_CLAMPED;
    if (sum == 0)
      return ZERO;
    if (fraction == 0)
      return EXACT;
    if (fraction < HALF)
      return CLEAR;
    if (fraction == HALF)
      return (sum > 0) ? TIE_POSITIVE : TIE_NEGATIVE;
    return SET;
  endfunction

  task automatic check_dumps();
    string names [CASES] = '{"sum = 0", "sum mod 2^20 = 0", "bit 19 clear", "tie, sum > 0", "tie, sum < 0", "bit 19 set",
                              "y = +32767 by rounding", "y = +32767 clamped", "y = -32768 by rounding",
                              "y = -32768 clamped"};
    int     checked [CASES];
    int     wrong   [CASES];
    int     word_of_address [DUMP_WORDS];
    int     cosine;
    int     wrong_words;
    int     measured;
    real    error_sum;
    real    error_low;
    real    error_high;
    real    bias;

    foreach (checked[k]) begin
      checked[k] = 0;
      wrong[k]   = 0;
    end
    for (int i = 0; i < DUMP_WORDS; i++)
      word_of_address[dump_address(i)] = i;
    cosine      = model.nco_cos(0);
    wrong_words = 0;
    measured    = 0;
    error_sum   = 0.0;
    error_low   = 1.0e9;
    error_high  = -1.0e9;

    if (dut_words.size() != DUMP_WORDS * dump_records.size())
      error($sformatf("%0d dump words, expected %0d in %0d dumps", dut_words.size(),
                      DUMP_WORDS * dump_records.size(), dump_records.size()));

    for (int k = 0; k < dump_records.size() && DUMP_WORDS * (k + 1) <= dut_words.size(); k++) begin
      record_t record;
      record = records[dump_records[k]];

      // Every word against the model, at its accumulator address
      for (int i = 0; i < DUMP_WORDS; i++) begin
        logic [31:0] expected;
        expected = model.result_q[1024 * k + dump_address(i)];
        if (dut_words[DUMP_WORDS * k + i] !== expected) begin
          wrong_words++;
          if (wrong_words <= 5)
            $display("frame %0d sample %0d: word %0d (address %0d) is %h, model %h", record.frame, record.index,
                     i, dump_address(i), dut_words[DUMP_WORDS * k + i], expected);
        end
      end

      // y of each channel by case, and its error against d - sum / 2^20
      for (int c = 0; c < LOCAL; c++) begin
        int  kind;
        int  y;
        real exact;
        kind = classify(record.d[c], record.sum[c], record.y[c]);
        y    = recover_y(dut_words[DUMP_WORDS * k + word_of_address[8 * c]], cosine);
        checked[kind]++;
        if (y != record.y[c]) begin
          wrong[kind]++;
          if (wrong[kind] <= 3)
            $display("frame %0d sample %0d channel %0d (%s): y %0d, model %0d, d %0d, sum %0d, sum mod 2^20 0x%05h",
                     record.frame, record.index, c, names[kind], y, record.y[c], record.d[c], record.sum[c],
                     modulo(record.sum[c], UNIT));
        end
        exact = real'(record.d[c]) - real'(record.sum[c]) / real'(UNIT);
        if (record.measured && y != FREE && exact > Y_LOW - 0.5 && exact < Y_HIGH + 0.5) begin
          real difference;
          difference  = real'(y) - exact;
          error_sum  += difference;
          error_low   = (difference < error_low) ? difference : error_low;
          error_high  = (difference > error_high) ? difference : error_high;
          measured++;
        end
      end
    end

    $display(" checked    wrong  case");
    for (int k = 0; k < CASES; k++)
      $display("%8d %8d  %s", checked[k], wrong[k], names[k]);
    $display("dump words: %0d of %0d wrong in %0d dumps", wrong_words, dut_words.size(), dump_records.size());
    bias = (measured == 0) ? 0.0 : error_sum / measured;
    $display("LANE ROUNDING BIAS %s LSB over %0d channel samples, y - (d - sum/2^20) from %s to %s",
             signed_figure(bias), measured, signed_figure(error_low), signed_figure(error_high));

    for (int k = 0; k < CASES; k++) begin
      if (wrong[k] != 0)
        error($sformatf("%0d of %0d outputs wrong where %s", wrong[k], checked[k], names[k]));
      if (checked[k] < CASE_MINIMUM[k])
        error($sformatf("%0d outputs where %s, fewer than the %0d planned", checked[k], names[k], CASE_MINIMUM[k]));
    end
    if (wrong_words != 0)
      error($sformatf("%0d dump words differ from the model", wrong_words));
    if (measured == 0)
      error("no channel sample measured");
    else if (bias > BIAS_LIMIT || bias < -BIAS_LIMIT)
      error($sformatf("mean error %s LSB beyond %.2f", signed_figure(bias), BIAS_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng   = new(seed);
    model = new();

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    watching = 1'b1;

    directed_frame();
    random_frame();
    repeat (64) @(negedge clk);
    watching = 1'b0;

    check_dumps();
    $display("%0d frames, %0d samples, %0d dumps, seed %0d", frame, records.size(), dump_records.size(), seed);
    if (errors == 0) begin
      $display("LANE ROUNDING PASS");
      $finish;
    end
    $display("LANE ROUNDING FAIL, %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("ERROR at %.0f ns: time-out", $realtime / 1ns);
    $fatal(1);
  end

endmodule
