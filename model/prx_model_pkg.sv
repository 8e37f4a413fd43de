// -----------------------------------------------------------------------------
// prx_model_pkg.sv  Bit-exact reference model of the receive array
// -----------------------------------------------------------------------------

package prx_model_pkg;

  localparam int  ELECTRODES = 129;
  localparam int  CHANNELS   = 128;
  localparam int  TAPS       = 16;
  localparam int  TONES      = 4;
  localparam real PI         = 3.14159265358979323846;

  typedef struct {
    bit        line_locked;
    bit [3:0]  mu;
    bit [2:0]  cm_gain;
    bit [3:0]  cm_shift;
    bit [7:0]  samples;
    bit [7:0]  symbols;
    bit [7:0]  train;
    bit [23:0] nco_inc [2][4];
    bit [7:0]  delay   [2][16];
  } prx_cfg_t;

  // ---------------------------------------------------------------------------
  // Arithmetic and addressing
  // ---------------------------------------------------------------------------

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Line period converted into the rate of the protocol just selected. The
  // result saturates because a long B-rate period would not fit in 16 bits.
  function automatic int convert_period(int value, int to_protocol);
    longint scaled;
    if (to_protocol == 1)
      scaled = (longint'(value) * 47262 + 32768) >>> 16;
    else
      scaled = (longint'(value) * 90877 + 32768) >>> 16;
    return (scaled > 65535) ? 65535 : int'(scaled);
  endfunction

  // Accumulator address of word i of a partition's dump
  function automatic int dump_address(int word);
    return 128 * ((word >> 3) & 1) + 8 * ((word >> 4) & 15) + (word & 7);
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class prx_model;

    bit [31:0] result_q[$];
    int        symbols_dumped;

    // configuration and sequencing
    local prx_cfg_t cfg;
    local int       active_protocol;
    local bit       frame_running;
    local int       segment_samples;
    local int       symbol_sample;
    local int       symbol_index;
    local bit       accumulators_live;
    local bit       flag_frame_first;
    local bit       flag_sym_first;
    local bit       flag_adapt;

    // common mode and history
    local longint   mean_acc;
    local int       cm_value;
    local int       history      [256];
    local int       history_ptr;
    local int       delay_in_use [TAPS];
    local int       taps         [TAPS];
    local int       taps_prev    [TAPS];

    // lanes
    local int       weights    [CHANNELS][TAPS];
    local int       error_prev [CHANNELS];
    local int       diff_value [CHANNELS];
    local longint   sum_value  [CHANNELS];
    local int       y_value    [CHANNELS];

    // demodulator and NCO
    local int       accumulators [CHANNELS][TONES * 2];
    local int       phase        [TONES];
    local int       sine_table   [128];

    // line period
    local bit       period_ok;
    local int       period_value;
    local bit       line_armed;
    local int       line_count;
    local int       line_sum;
    local int       lines_summed;

    function new();
      for (int m = 0; m < 128; m++)
        sine_table[m] = int'($floor(2047.0 * $sin(PI / 2.0 * (real'(m) + 0.5) / 128.0) + 0.5));
      reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reset and commands
    // -------------------------------------------------------------------------

    function void reset();
      result_q.delete();
      symbols_dumped    = 0;
      active_protocol   = 0;
      frame_running     = 0;
      segment_samples   = 0;
      symbol_sample     = 0;
      symbol_index      = 0;
      accumulators_live = 0;
      flag_frame_first  = 0;
      flag_sym_first    = 0;
      flag_adapt        = 0;
      mean_acc          = 0;
      cm_value          = 0;
      history_ptr       = 0;
      period_ok         = 0;
      period_value      = 0;
      line_armed        = 0;
      line_count        = 0;
      line_sum          = 0;
      lines_summed      = 0;
      foreach (history[a])
        history[a] = 0;
      for (int t = 0; t < TAPS; t++) begin
        delay_in_use[t] = 0;
        taps[t]         = 0;
        taps_prev[t]    = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        error_prev[c] = 0;
        diff_value[c] = 0;
        sum_value[c]  = 0;
        y_value[c]    = 0;
        for (int t = 0; t < TAPS; t++)
          weights[c][t] = 0;
        for (int k = 0; k < TONES * 2; k++)
          accumulators[c][k] = 0;
      end
      for (int i = 0; i < TONES; i++)
        phase[i] = 0;
    endfunction

    function void start_frame(prx_cfg_t cfg);
      if (frame_running)
        return;
      this.cfg      = cfg;
      frame_running = 1;
      begin_segment();
    endfunction

    function void switch_protocol();
      active_protocol = 1 - active_protocol;
      if (period_ok)
        period_value = convert_period(period_value, active_protocol);
      if (frame_running)
        begin_segment();
    endfunction

    function void flush(bit frame_end);
      if (!frame_running)
        return;
      count_period();
      if (accumulators_live) begin
        dump();
        for (int c = 0; c < CHANNELS; c++)
          for (int k = 0; k < TONES * 2; k++)
            accumulators[c][k] = 0;
        accumulators_live = 0;
      end
      if (frame_end)
        frame_running = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Sample period
    // -------------------------------------------------------------------------

    function void sample(logic signed [11:0] words [129]);
      int     a [ELECTRODES];
      int     total;
      longint h;
      int     depth;
      int     shift;
      int     cosine [TONES];
      int     sine   [TONES];

      if (!frame_running)
        return;
      count_period();

      // flags
      flag_frame_first = (segment_samples == 0);
      flag_sym_first   = (symbol_sample == 0);
      flag_adapt       = (cfg.train == 8'd255) || (symbol_index < int'(cfg.train));

      if (flag_sym_first && !flag_frame_first)
        dump();

      // capture
      total = 0;
      for (int e = 0; e < ELECTRODES; e++) begin
        a[e]   = int'(words[e]);
        total += a[e];
      end

      // common-mode high-pass
      if (flag_frame_first) begin
        h        = 0;
        mean_acc = longint'(total) <<< cfg.cm_shift;
      end else begin
        h        = longint'(total) - (mean_acc >>> cfg.cm_shift);
        mean_acc = wrap(mean_acc + h, 36);
      end
      cm_value = int'(saturate(h >>> cfg.cm_gain, 16));

      // reference taps
      depth   = (segment_samples > 255) ? 255 : segment_samples;
      taps[0] = cm_value;
      for (int t = 1; t < TAPS; t++)
        taps[t] = (delay_in_use[t] <= depth) ? history[(history_ptr - delay_in_use[t]) & 255] : 0;
      history[history_ptr] = cm_value;
      history_ptr          = (history_ptr + 1) & 255;

      // NCO values before the advance
      for (int i = 0; i < TONES; i++) begin
        cosine[i] = nco_cos(phase[i] >> 15);
        sine[i]   = nco_sin(phase[i] >> 15);
      end

      // lanes
      shift = int'(cfg.mu) + 8;
      for (int c = 0; c < CHANNELS; c++) begin
        longint sum;
        diff_value[c] = a[c + 1] - a[c];
        sum = 0;
        if (flag_frame_first) begin
          for (int t = 0; t < TAPS; t++)
            weights[c][t] = 0;
        end else begin
          for (int t = 0; t < TAPS; t++)
            sum += longint'(weights[c][t]) * taps[t];
          if (flag_adapt)
            for (int t = 0; t < TAPS; t++)
              weights[c][t] = int'(saturate(longint'(weights[c][t]) + ((longint'(error_prev[c]) * taps_prev[t]) >>> shift), 24));
        end
        sum_value[c]  = sum;
        y_value[c]    = int'(saturate(longint'(diff_value[c]) - (sum >>> 20), 16));
        error_prev[c] = y_value[c];
      end

      // demodulator
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < TONES; i++) begin
          int term_i;
          int term_q;
          term_i = (y_value[c] * cosine[i]) >>> 4;
          term_q = (y_value[c] * sine[i]) >>> 4;
          if (flag_sym_first) begin
            accumulators[c][2 * i]     = term_i;
            accumulators[c][2 * i + 1] = term_q;
          end else begin
            accumulators[c][2 * i]     += term_i;
            accumulators[c][2 * i + 1] += term_q;
          end
        end
      accumulators_live = 1;

      // advance
      for (int t = 0; t < TAPS; t++)
        taps_prev[t] = taps[t];
      for (int i = 0; i < TONES; i++)
        phase[i] = (phase[i] + int'(cfg.nco_inc[active_protocol][i])) & 32'h00FF_FFFF;
      if (segment_samples < 255)
        segment_samples++;
      symbol_sample++;
      if (symbol_sample >= int'(cfg.samples)) begin
        symbol_sample = 0;
        if (symbol_index < 255)
          symbol_index++;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Line period
    // -------------------------------------------------------------------------

    function void line_edge();
      if (!frame_running)
        return;
      if (!line_armed) begin
        line_armed = 1;
        line_count = 0;
        return;
      end
      if (line_count > 4095) begin
        line_sum     = 0;
        lines_summed = 0;
      end else begin
        line_sum += line_count;
        lines_summed++;
        if (lines_summed == 16) begin
          period_value = line_sum;
          period_ok    = 1;
          line_sum     = 0;
          lines_summed = 0;
        end
      end
      line_count = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Observation
    // -------------------------------------------------------------------------

    function int protocol();
      return active_protocol;
    endfunction

    function bit running();
      return frame_running;
    endfunction

    function bit period_valid();
      return period_ok;
    endfunction

    function bit [15:0] line_period();
      return period_value[15:0];
    endfunction

    function bit [7:0] tap_delay(int t);
      return (t == 0) ? 8'd0 : delay_in_use[t][7:0];
    endfunction

    function logic signed [15:0] cm_last();
      return cm_value[15:0];
    endfunction

    function logic signed [15:0] y_last(int channel);
      return y_value[channel][15:0];
    endfunction

    function logic signed [23:0] weight(int channel, int tap);
      return weights[channel][tap][23:0];
    endfunction

    function logic signed [31:0] acc(int channel, int tone, int q);
      return accumulators[channel][2 * tone + q];
    endfunction

    function logic signed [15:0] x_last(int tap);
      return taps[tap][15:0];
    endfunction

    function logic signed [12:0] d_last(int channel);
      return diff_value[channel][12:0];
    endfunction

    function logic signed [43:0] sum_last(int channel);
      return sum_value[channel][43:0];
    endfunction

    function bit frame_first_last();
      return flag_frame_first;
    endfunction

    function bit sym_first_last();
      return flag_sym_first;
    endfunction

    function bit adapt_last();
      return flag_adapt;
    endfunction

    function logic signed [11:0] nco_table(int m);
      return sine_table[m][11:0];
    endfunction

    function int nco_sin(int u);
      int m;
      m = u & 127;
      case ((u >> 7) & 3)
        0:       return sine_table[m];
        1:       return sine_table[127 - m];
        2:       return -sine_table[m];
        default: return -sine_table[127 - m];
      endcase
    endfunction

    function int nco_cos(int u);
      return nco_sin((u + 128) & 511);
    endfunction

    // -------------------------------------------------------------------------
    // Internals
    // -------------------------------------------------------------------------

    local function longint wrap(longint value, int bits);
      return (value <<< (64 - bits)) >>> (64 - bits);
    endfunction

    // periods of the current line
    local function void count_period();
      if (line_count < 4096)
        line_count++;
    endfunction

    local function void load_delays();
      for (int t = 1; t < TAPS; t++) begin
        int d;
        if (cfg.line_locked && period_ok) begin
          d = (t * period_value + 8) >> 4;
          if (d > 255)
            d = 255;
        end else begin
          d = int'(cfg.delay[active_protocol][t]);
        end
        // A zero register delay cannot be written, and is read as 1 so that
        // a tap never reads the history word of its own sample.
        delay_in_use[t] = (d < 1) ? 1 : d;
      end
    endfunction

    local function void begin_segment();
      segment_samples   = 0;
      symbol_sample     = 0;
      symbol_index      = 0;
      accumulators_live = 0;
      for (int i = 0; i < TONES; i++)
        phase[i] = 0;
      line_armed   = 0;
      line_count   = 0;
      line_sum     = 0;
      lines_summed = 0;
      load_delays();
      count_period();
    endfunction

    local function void dump();
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < TONES * 2; k++)
          result_q.push_back(accumulators[c][k]);
      symbols_dumped++;
    endfunction

  endclass

endpackage
