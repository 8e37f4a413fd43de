// -----------------------------------------------------------------------------
// prx_tb_core.sv  AFE driver, period tracker and result stream checker
// -----------------------------------------------------------------------------

module prx_tb_core (
  input  logic          core_clk,
  input  logic          clk_a,
  input  logic          core_rst_n,
  input  logic          afe_convert,
  output logic [1547:0] afe_data,
  input  logic [31:0]   res_data,
  input  logic          res_valid,
  input  logic          res_last,
  output logic          res_ready,
  output logic          line_sync
);

  import prx_model_pkg::*;
  import prx_tb_pkg::*;

  localparam int PERIOD      = 256;
  localparam int GAP_LIMIT   = 700;
  localparam int LINE_MARGIN = 12;
  localparam int LINE_WIDTH  = 16;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // models and scene
  prx_model           model;
  prx_model           shadow;
  bit                 shadow_on          = 1'b0;
  bit                 shadow_plain;
  int                 shadow_train;
  prx_scene           scene;
  prx_rng             rng;
  bit                 armed              = 1'b0;
  real                period_ns [2];

  // tracker
  track_t             state;
  period_t            kind;
  period_t            next_kind;
  longint             cycle              = 0;
  longint             period_cycle       = 0;
  longint             gap_cycle          = 0;
  prx_cfg_t           cfg;
  int                 protocol;
  int                 frame_sample       = 0;
  int                 symbol             = 0;
  int                 symbol_sample      = 0;
  int                 closed_symbol      = -1;
  int                 ending_symbol      = -1;
  int                 cur_symbol         = -1;
  int                 cur_sample         = -1;
  real                last_prime_ns      = 0.0;
  real                prime_edge_ns      = 0.0;
  real                flush_edge_ns      = 0.0;

  // plans from the test
  int                 start_mode;
  prx_cfg_t           start_cfg;
  int                 stop_symbol;
  int                 switch_symbol;

  // words on the AFE bus
  logic signed [11:0] held_words [129];
  logic signed [11:0] held_plain [129];

  // counters
  int                 frames_started     = 0;
  int                 frames_done        = 0;
  int                 segments           = 0;
  int                 switches           = 0;
  int                 strobes            = 0;
  int                 captures           = 0;
  int                 discarded          = 0;
  int                 dumps              = 0;
  int                 overruns           = 0;
  int                 core_resets        = 0;
  int                 reset_lost         = 0;

  // result stream
  bit [31:0]          expected [$];
  bit [31:0]          dumped_words [$];
  bit [31:0]          shadow_words [$];
  int                 word_index         = 0;
  int                 words_received     = 0;
  int                 symbols_received   = 0;
  int                 mismatches         = 0;
  bit                 hold_pending       = 1'b0;
  bit [31:0]          held_data;
  bit                 held_last;
  ready_t             ready_mode;
  real                ready_chance;
  real                stall_chance;
  int                 stall_min;
  int                 stall_max;
  int                 stall_left         = 0;
  bit                 stream_on_rise     = 1'b0;
  logic               convert_at_rise;

  // line sync
  int                 line_mode;
  real                line_period_ns;
  real                line_jitter_ns;
  real                line_next_ns;
  longint             line_fall          = 0;
  int                 line_edges         = 0;
  real                line_change_ns;

  // clocks
  real                rise_ns            = 0.0;
  real                core_period_ns     = 0.0;
  longint             clk_a_edges        = 0;
  longint             strobe_clk_a       = 0;
  bit                 strobe_before      = 1'b0;
  longint             sample_cycle_sum   = 0;
  int                 sample_cycle_count = 0;
  int                 sample_cycle_min;
  int                 sample_cycle_max;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Set-up
  // ---------------------------------------------------------------------------

  initial begin
    model            = new();
    shadow           = new();
    model.reset();
    shadow.reset();
    scene            = new(1);
    rng              = new(7);
    shadow_plain     = 1'b1;
    shadow_train     = -1;
    period_ns[0]     = 7.512;
    period_ns[1]     = 10.416;
    state            = IDLE;
    kind             = FLUSH;
    next_kind        = SAMPLE;
    protocol         = 0;
    start_mode       = 0;
    stop_symbol      = -1;
    switch_symbol    = -1;
    ready_mode       = READY_HIGH;
    ready_chance     = 1.0;
    stall_chance     = 0.0;
    stall_min        = 0;
    stall_max        = 0;
    line_mode        = 0;
    line_period_ns   = 10000.0;
    line_jitter_ns   = 0.0;
    line_next_ns     = 0.0;
    line_change_ns   = -1.0e9;
    sample_cycle_min = 1 << 30;
    sample_cycle_max = 0;
    res_ready        = 1'b1;
    line_sync        = 1'b0;
    afe_data         = '0;
  end

  // stream sampling edge
  initial begin
    string edge_name;
    if ($value$plusargs("stream_edge=%s", edge_name)) begin
      if (edge_name == "rise")
        stream_on_rise = 1'b1;
      else if (edge_name != "fall")
        report_error($sformatf("bench: +stream_edge=%s, expected rise or fall", edge_name));
    end
    if (stream_on_rise)
      $display("result stream sampled on the rising edge of core_clk");
  end

  function void seed(int unsigned value);
    rng   = new(value ^ 32'h5EED_0001);
    scene = new(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Test interface
  // ---------------------------------------------------------------------------

  // Mode 1 allows exactly one frame start and mode 2 any number
  function void expect_start(prx_cfg_t value, int mode = 1);
    start_cfg  = value;
    start_mode = mode;
  endfunction

  function void forbid_start();
    start_mode = 0;
  endfunction

  // A command written early in symbol m ends the segment at m's end. A late
  // command arrives in m's last sample after its strobe, so that conversion
  // is dropped by the block.
  function void plan_stop(int m, bit late = 1'b0);
    stop_symbol = m;
    if (late)
      take_late(m);
  endfunction

  function void plan_switch(int m, bit late = 1'b0);
    switch_symbol = m;
    if (late)
      take_late(m);
  endfunction

  function void take_late(int m);
    if (state != SEGMENT || kind != SAMPLE || closed_symbol != m || next_kind != SAMPLE) begin
      report_error($sformatf("bench: late command for symbol %0d outside its last sample", m));
      return;
    end
    next_kind     = FLUSH;
    ending_symbol = m;
    discarded++;
  endfunction

  // SWITCH while idle acts at once
  function void idle_switch();
    model.switch_protocol();
    shadow.switch_protocol();
    protocol ^= 1;
  endfunction

  function bit drained();
    return state == IDLE && expected.size() == 0 && model.result_q.size() == 0 && !res_valid;
  endfunction

  function void set_ready(ready_t mode, real chance = 1.0, real stalls = 0.0,
                          int shortest = 0, int longest = 0);
    ready_mode   = mode;
    ready_chance = chance;
    stall_chance = stalls;
    stall_min    = shortest;
    stall_max    = longest;
    stall_left   = 0;
  endfunction

  function void clear_history();
    dumped_words.delete();
    shadow_words.delete();
  endfunction

  // Channels whose words differ between model and shadow in dumped symbol k
  function int changed_channels(int k);
    bit changed [128];
    int count;
    for (int c = 0; c < 128; c++)
      changed[c] = 1'b0;
    for (int w = 0; w < 1024; w++)
      if (dumped_words[1024 * k + w] != shadow_words[1024 * k + w])
        changed[word_channel(w)] = 1'b1;
    count = 0;
    for (int c = 0; c < 128; c++)
      count += int'(changed[c]);
    return count;
  endfunction

  // I and Q of one channel and tone in dumped symbol k
  function void tone_value(bit from_shadow, int k, int channel, int tone,
                           output real i_sum, output real q_sum);
    int w;
    w = 1024 * k + 8 * channel + 2 * tone;
    if (from_shadow) begin
      i_sum = real'($signed(shadow_words[w]));
      q_sum = real'($signed(shadow_words[w + 1]));
    end else begin
      i_sum = real'($signed(dumped_words[w]));
      q_sum = real'($signed(dumped_words[w + 1]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AFE bus
  // ---------------------------------------------------------------------------

  function void drive_words(logic signed [11:0] words [129]);
    for (int e = 0; e < 129; e++)
      afe_data[12 * e +: 12] = words[e];
  endfunction

  function void present_next();
    scene.make(frame_sample, symbol, protocol, held_words, held_plain);
    drive_words(held_words);
  endfunction

  function void present_junk();
    logic signed [11:0] words [129];
    scene.junk(words);
    drive_words(words);
  endfunction

  // ---------------------------------------------------------------------------
  // Period tracker
  // ---------------------------------------------------------------------------

  function bit segment_ends(int m);
    return (cfg.symbols != 0 && m == int'(cfg.symbols) - 1) || m == stop_symbol || m == switch_symbol;
  endfunction

  function prx_cfg_t shadow_cfg(prx_cfg_t value);
    prx_cfg_t result;
    result = value;
    if (shadow_train >= 0)
      result.train = 8'(shadow_train);
    return result;
  endfunction

  function void check_clock();
    real want;
    want = period_ns[protocol];
    if (core_period_ns < 0.99 * want || core_period_ns > 1.01 * want)
      report_error($sformatf("core period %.3f ns, protocol %s expects %.3f ns",
                             core_period_ns, protocol ? "B" : "A", want));
  endfunction

  function void collect();
    int outstanding;
    bit drop;
    while (model.result_q.size() >= 1024) begin
      outstanding = expected.size();
      drop        = outstanding != 0;
      if (outstanding != 0 && outstanding < 256)
        report_error($sformatf("bench: %0d words outstanding at a dump, outcome uncertain", outstanding));
      for (int w = 0; w < 1024; w++) begin
        dumped_words.push_back(model.result_q[0]);
        if (!drop)
          expected.push_back(model.result_q[0]);
        void'(model.result_q.pop_front());
      end
      dumps++;
      if (drop)
        overruns++;
    end
    while (shadow.result_q.size() >= 1024) begin
      for (int w = 0; w < 1024; w++)
        shadow_words.push_back(shadow.result_q.pop_front());
    end
  endfunction

  function void on_prime();
    if (state == IDLE) begin
      if (start_mode == 0) begin
        report_error("afe_convert while no frame runs");
        return;
      end
      if (start_mode == 1)
        start_mode = 0;
      cfg = start_cfg;
      model.start_frame(cfg);
      shadow.start_frame(shadow_cfg(cfg));
      frame_sample  = 0;
      symbol        = 0;
      last_prime_ns = now_ns();
      frames_started++;
    end else begin
      model.switch_protocol();
      shadow.switch_protocol();
      protocol ^= 1;
      switches++;
    end
    state          = SEGMENT;
    kind           = PRIME;
    next_kind      = SAMPLE;
    period_cycle   = cycle;
    symbol_sample  = 0;
    closed_symbol  = -1;
    cur_symbol     = -1;
    cur_sample     = -1;
    prime_edge_ns  = rise_ns;
    segments++;
    strobes++;
    strobe_before  = 1'b1;
    strobe_clk_a   = clk_a_edges;
    present_next();
  endfunction

  function void on_sample(bit strobe);
    bit last_in_symbol;
    bit closes;
    kind       = SAMPLE;
    cur_symbol = symbol;
    cur_sample = symbol_sample;
    check_clock();
    model.sample(held_words);
    shadow.sample(shadow_plain ? held_plain : held_words);
    captures++;
    collect();

    last_in_symbol = symbol_sample == int'(cfg.samples) - 1;
    closes         = last_in_symbol && segment_ends(symbol);
    if (strobe && closes)
      report_error($sformatf("afe_convert in the segment's last sample (symbol %0d)", symbol));
    if (!strobe && !closes)
      report_error($sformatf("afe_convert missing in sample %0d of symbol %0d", symbol_sample, symbol));

    // sample cycles between strobes of one stream
    if (strobe) begin
      strobes++;
      if (strobe_before && protocol == 0) begin
        sample_cycle_sum += clk_a_edges - strobe_clk_a;
        sample_cycle_count++;
        if (int'(clk_a_edges - strobe_clk_a) < sample_cycle_min)
          sample_cycle_min = int'(clk_a_edges - strobe_clk_a);
        if (int'(clk_a_edges - strobe_clk_a) > sample_cycle_max)
          sample_cycle_max = int'(clk_a_edges - strobe_clk_a);
      end
      strobe_clk_a = clk_a_edges;
    end
    strobe_before = strobe;

    frame_sample++;
    if (last_in_symbol) begin
      closed_symbol = symbol;
      symbol++;
      symbol_sample = 0;
    end else begin
      closed_symbol = -1;
      symbol_sample++;
    end
    next_kind     = closes ? FLUSH : SAMPLE;
    ending_symbol = closes ? closed_symbol : -1;
    if (strobe && !closes)
      present_next();
    else
      present_junk();
  endfunction

  function void on_flush(bit strobe);
    bit frame_end;
    kind          = FLUSH;
    flush_edge_ns = rise_ns;
    if (strobe)
      report_error("afe_convert in a flush period");
    frame_end = (cfg.symbols != 0 && ending_symbol == int'(cfg.symbols) - 1) || ending_symbol == stop_symbol;
    model.flush(frame_end);
    shadow.flush(frame_end);
    collect();
    if (frame_end) begin
      if (switch_symbol == ending_symbol) begin
        model.switch_protocol();
        shadow.switch_protocol();
        protocol ^= 1;
        switches++;
      end
      state = IDLE;
      frames_done++;
    end else begin
      state     = GAP;
      gap_cycle = cycle;
    end
    stop_symbol   = -1;
    switch_symbol = -1;
    strobe_before = 1'b0;
    present_junk();
  endfunction

  function void track(bit strobe);
    case (state)
      IDLE: begin
        if (strobe)
          on_prime();
      end
      GAP: begin
        if (strobe)
          on_prime();
        else if (cycle - gap_cycle > GAP_LIMIT) begin
          report_error("no prime period after a protocol switch");
          state = IDLE;
        end
      end
      default: begin
        if (cycle - period_cycle == PERIOD) begin
          period_cycle = cycle;
          if (next_kind == FLUSH)
            on_flush(strobe);
          else
            on_sample(strobe);
        end else if (strobe)
          report_error($sformatf("afe_convert %0d cycles into a period", cycle - period_cycle));
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Result stream
  // ---------------------------------------------------------------------------

  function bit next_ready();
    case (ready_mode)
      READY_LOW:
        return 1'b0;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (stall_chance > 0.0 && rng.chance(stall_chance)) begin
          stall_left = rng.range(stall_min, stall_max);
          return 1'b0;
        end
        return rng.chance(ready_chance);
      end
      default:
        return 1'b1;
    endcase
  endfunction

  function void stream(bit ready, logic valid, logic [31:0] data, logic last);
    bit [31:0] want;
    if (hold_pending) begin
      if (!valid)
        report_error("res_valid fell before its word was taken");
      else if (data !== held_data || last !== held_last)
        report_error("res_data or res_last changed while waiting for res_ready");
    end
    if (valid !== 1'b1) begin
      hold_pending = 1'b0;
      return;
    end
    if (expected.size() == 0) begin
      report_error("res_valid with no symbol dumped");
      hold_pending = 1'b0;
      return;
    end
    if (!ready) begin
      hold_pending = 1'b1;
      held_data    = data;
      held_last    = last;
      return;
    end

    // word transferred
    hold_pending = 1'b0;
    want = expected.pop_front();
    if (data !== want) begin
      mismatches++;
      if (mismatches <= 12)
        report_error($sformatf("symbol %0d %s: 0x%08h, model 0x%08h", symbols_received,
                               describe_word(word_index), data, want));
      else
        error_count++;
    end
    if (last !== (word_index == 1023))
      report_error($sformatf("res_last %b at word %0d", last, word_index));
    words_received++;
    if (word_index == 1023) begin
      word_index = 0;
      symbols_received++;
    end else
      word_index++;
  endfunction

  // ---------------------------------------------------------------------------
  // Line sync
  // ---------------------------------------------------------------------------

  function void line_step();
    longint position;
    bit     counted;
    bit     free;
    bit [15:0] period_before;
    bit     valid_before;
    if (line_sync && cycle >= line_fall)
      line_sync = 1'b0;
    if (line_mode == 0 || line_sync || now_ns() < line_next_ns)
      return;
    position = cycle - period_cycle;
    counted  = state == SEGMENT && kind != FLUSH && position >= LINE_MARGIN && position <= PERIOD - LINE_MARGIN;
    free     = state == IDLE && line_mode == 2;
    if (!counted && !free)
      return;
    line_sync    = 1'b1;
    line_fall    = cycle + LINE_WIDTH;
    line_next_ns = now_ns() + line_period_ns + line_jitter_ns * (2.0 * rng.uniform() - 1.0);
    if (counted) begin
      period_before = model.line_period();
      valid_before  = model.period_valid();
      model.line_edge();
      shadow.line_edge();
      line_edges++;
      if (model.line_period() != period_before || model.period_valid() != valid_before)
        line_change_ns = now_ns();
    end
  endfunction

  // Edge placed by a test. The model ignores it while no frame runs, as
  // after the flush that ends a frame.
  function void pulse_line(int cycles);
    bit [15:0] period_before;
    bit        valid_before;
    line_sync     = 1'b1;
    line_fall     = cycle + cycles;
    period_before = model.line_period();
    valid_before  = model.period_valid();
    model.line_edge();
    shadow.line_edge();
    line_edges++;
    if (model.line_period() != period_before || model.period_valid() != valid_before)
      line_change_ns = now_ns();
  endfunction

  // Edge that the block must ignore, kept from the model. It is timed
  // in ns, since core may not run while it is high, and line_step leaves it
  // alone until it falls.
  task automatic pulse_line_ignored(real high_ns);
    line_fall = longint'(1) << 62;
    line_sync = 1'b1;
    #(high_ns * 1ns);
    line_sync = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Core clock processes
  // ---------------------------------------------------------------------------

  always @(posedge clk_a)
    clk_a_edges++;

  always @(posedge core_clk) begin
    core_period_ns = now_ns() - rise_ns;
    rise_ns        = now_ns();
  end

  // Outputs are read and inputs driven half a core cycle after each edge.
  // With +stream_edge=rise afe_convert is taken at the rising edge before,
  // as the AFE takes it: at the slow corner it can change just after the
  // falling edge and fall again just before the next, so that no falling
  // edge sees it high.
  always @(negedge core_clk) begin
    bit ready;
    cycle++;
    ready     = next_ready();
    res_ready = ready;
    if (armed && core_rst_n) begin
      track((stream_on_rise ? convert_at_rise : afe_convert) === 1'b1);
      if (!stream_on_rise)
        stream(ready, res_valid, res_data, res_last);
      line_step();
    end
  end

  // With +stream_edge=rise the stream is taken where its receiver takes it,
  // on the rising edge, as the values stood just before that edge. Reading
  // them in the preponed region keeps this free of races on a netlist
  // without delays, whose port registers switch in the same time step as
  // core_clk.
  clocking stream_cb @(posedge core_clk);
    default input #1step;
    input res_valid;
    input res_data;
    input res_last;
    input res_ready;
    input afe_convert;
  endclocking

  always @(stream_cb) begin
    convert_at_rise = stream_cb.afe_convert;
    if (stream_on_rise && armed && core_rst_n)
      stream(stream_cb.res_ready, stream_cb.res_valid, stream_cb.res_data, stream_cb.res_last);
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  always @(negedge core_rst_n) begin
    if (state == SEGMENT && kind != FLUSH && next_kind == SAMPLE && strobe_before)
      reset_lost++;
    model.reset();
    shadow.reset();
    model.result_q.delete();
    shadow.result_q.delete();
    expected.delete();
    state         = IDLE;
    protocol      = 0;
    stop_symbol   = -1;
    switch_symbol = -1;
    hold_pending  = 1'b0;
    word_index    = 0;
    strobe_before = 1'b0;
    core_resets++;
  end

  // The specification allows 5 ns for the reset tree, which a layout with
  // delays needs
  always @(negedge core_rst_n) begin
    #5ns;
    if (armed && !core_rst_n && (res_valid !== 1'b0 || afe_convert !== 1'b0))
      report_error("res_valid or afe_convert high 5 ns after core_rst_n fell");
  end

  always @(posedge res_valid or posedge afe_convert) begin
    if (armed && !core_rst_n)
      report_error("res_valid or afe_convert rose while core_rst_n is low");
  end

endmodule
