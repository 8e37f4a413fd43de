// -----------------------------------------------------------------------------
// prx_tb_pkg.sv  Testbench register map, random source and scenes
// -----------------------------------------------------------------------------

package prx_tb_pkg;

  import prx_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_CONFIG        = 12'h010;
  localparam logic [11:0] REG_FRAME         = 12'h014;
  localparam logic [11:0] REG_OVERRUN_COUNT = 12'h018;
  localparam logic [11:0] REG_LINE_PERIOD   = 12'h01C;
  localparam logic [11:0] REG_NCO_A         = 12'h040;
  localparam logic [11:0] REG_NCO_B         = 12'h050;
  localparam logic [11:0] REG_DELAY_A       = 12'h080;
  localparam logic [11:0] REG_DELAY_B       = 12'h0C0;
  localparam logic [11:0] REG_TAP_DELAY     = 12'h100;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_STOP   = 32'h2;
  localparam logic [31:0] CMD_SWITCH = 32'h4;

  localparam int ST_RUNNING      = 0;
  localparam int ST_PROTOCOL     = 1;
  localparam int ST_CMD_BUSY     = 2;
  localparam int ST_CORE_RESET   = 3;
  localparam int ST_PERIOD_VALID = 4;

  localparam int IRQ_OVERRUN = 0;
  localparam int IRQ_REFUSED = 1;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_4420;
  localparam logic [31:0] FRAME_RESET  = 32'h00FF_0408;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_F7F1;
  localparam logic [31:0] FRAME_MASK   = 32'h00FF_FFFF;
  localparam logic [31:0] IRQ_MASK     = 32'h0000_0003;

  localparam real PI = 3.14159265358979;

  typedef enum int {IDLE, SEGMENT, GAP} track_t;
  typedef enum int {PRIME, SAMPLE, FLUSH} period_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_t;

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------

  int unsigned error_count = 0;
  int unsigned error_limit = 40;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // Own xorshift generator, so that a seed gives the same scene in every
  // simulator and after a random start state.
  class prx_rng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] draw;
      draw = next();
      return low + int'(draw % (high - low + 1));
    endfunction

    function real uniform();
      bit [31:0] draw;
      draw = next();
      return real'(draw) / 4294967296.0;
    endfunction

    function bit chance(real probability);
      return uniform() < probability;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Register image
  // ---------------------------------------------------------------------------

  class prx_regs;
    bit        line_locked;
    bit [3:0]  mu;
    bit [2:0]  cm_gain;
    bit [3:0]  cm_shift;
    bit [7:0]  samples;
    bit [7:0]  symbols;
    bit [7:0]  train;
    bit [23:0] nco   [2][4];
    bit [7:0]  delay [2][16];
    bit [1:0]  irq_enable;

    function new();
      set_reset();
    endfunction

    function void set_reset();
      line_locked = 1'b0;
      mu          = 4'd2;
      cm_gain     = 3'd4;
      cm_shift    = 4'd4;
      samples     = 8'd8;
      symbols     = 8'd4;
      train       = 8'd255;
      irq_enable  = 2'b00;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 4; i++)
          nco[p][i] = '0;
        for (int t = 0; t < 16; t++)
          delay[p][t] = 8'(8 * t);
      end
    endfunction

    function bit [31:0] config_word();
      return {16'd0, cm_shift, 1'b0, cm_gain, mu, 3'd0, line_locked};
    endfunction

    function bit [31:0] frame_word();
      return {8'd0, train, symbols, samples};
    endfunction

    function void set_config(bit [31:0] value);
      line_locked = value[0];
      mu          = value[7:4];
      cm_gain     = value[10:8];
      cm_shift    = value[15:12];
    endfunction

    function void set_frame(bit [31:0] value);
      samples = value[7:0];
      symbols = value[15:8];
      train   = value[23:16];
    endfunction

    function prx_cfg_t cfg();
      prx_cfg_t result;
      result.line_locked = line_locked;
      result.mu          = mu;
      result.cm_gain     = cm_gain;
      result.cm_shift    = cm_shift;
      result.samples     = samples;
      result.symbols     = symbols;
      result.train       = train;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 4; i++)
          result.nco_inc[p][i] = nco[p][i];
        for (int t = 0; t < 16; t++)
          result.delay[p][t] = (t == 0) ? 8'd0 : delay[p][t];
      end
      return result;
    endfunction

    // Image of a register as the bench expects to read it
    function bit [31:0] image(logic [11:0] addr);
      int index;
      index = int'(addr[5:2]);
      if (addr == REG_CONFIG)
        return config_word();
      if (addr == REG_FRAME)
        return frame_word();
      if (addr == REG_IRQ_ENABLE)
        return {30'd0, irq_enable};
      if (addr >= REG_NCO_A && addr < REG_NCO_A + 16)
        return {8'd0, nco[0][index]};
      if (addr >= REG_NCO_B && addr < REG_NCO_B + 16)
        return {8'd0, nco[1][index - 4]};
      if (addr > REG_DELAY_A && addr < REG_DELAY_A + 64)
        return {24'd0, delay[0][index]};
      if (addr > REG_DELAY_B && addr < REG_DELAY_B + 64)
        return {24'd0, delay[1][index]};
      return 32'd0;
    endfunction

    // Accepted write into the image
    function void store(logic [11:0] addr, bit [31:0] value);
      int index;
      index = int'(addr[5:2]);
      if (addr == REG_CONFIG)
        set_config(value);
      else if (addr == REG_FRAME)
        set_frame(value);
      else if (addr == REG_IRQ_ENABLE)
        irq_enable = value[1:0];
      else if (addr >= REG_NCO_A && addr < REG_NCO_A + 16)
        nco[0][index] = value[23:0];
      else if (addr >= REG_NCO_B && addr < REG_NCO_B + 16)
        nco[1][index - 4] = value[23:0];
      else if (addr > REG_DELAY_A && addr < REG_DELAY_A + 64)
        delay[0][index] = value[7:0];
      else if (addr > REG_DELAY_B && addr < REG_DELAY_B + 64)
        delay[1][index] = value[7:0];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // AFE scene
  // ---------------------------------------------------------------------------

  // Electrode e carries offset[e] + gain[e] * noise + pen[e], where the
  // display noise is common to the panel and the pen sits on few electrodes.
  class prx_scene;
    prx_rng rng;
    real    gain      [129];
    real    offset    [129];
    real    white;
    real    hum;
    real    hum_freq;
    real    hum_phase;
    real    pen_amp   [129][4];
    real    pen_freq  [2][4];
    real    pen_phase [4];
    int     pen_from;
    int     jump_sample;
    int     jump_size;
    bit     full_scale;
    int     clipped;

    function new(int unsigned seed);
      rng = new(seed);
      white       = 0.0;
      hum         = 0.0;
      hum_freq    = 0.27;
      hum_phase   = 0.3;
      pen_from    = 0;
      jump_sample = -1;
      jump_size   = 0;
      full_scale  = 1'b0;
      clipped     = 0;
      for (int e = 0; e < 129; e++) begin
        gain[e]   = 1.0;
        offset[e] = 0.0;
        for (int i = 0; i < 4; i++)
          pen_amp[e][i] = 0.0;
      end
      for (int i = 0; i < 4; i++) begin
        pen_freq[0][i] = 0.0;
        pen_freq[1][i] = 0.0;
        pen_phase[i]   = 0.7 + 0.4 * i;
      end
    endfunction

    // Neighbouring electrodes differ in gain by at least spread, so that
    // every channel sees the display noise.
    function void spread_gains(real spread);
      for (int e = 0; e < 129; e++)
        gain[e] = 1.0 + spread * ((e % 2 == 0) ? 1.0 : -1.0) * (0.5 + 0.5 * rng.uniform());
    endfunction

    function void common_offset(real level);
      for (int e = 0; e < 129; e++)
        offset[e] = level;
    endfunction

    function void electrode_offsets(real level);
      for (int e = 0; e < 129; e++)
        offset[e] = level * (2.0 * rng.uniform() - 1.0);
    endfunction

    // Tone frequencies in cycles per sample from the NCO increments
    function void tones_from(prx_regs regs);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 4; i++)
          pen_freq[p][i] = real'(regs.nco[p][i]) / 16777216.0;
    endfunction

    function logic signed [11:0] clip(real value);
      int level;
      level = int'(value);
      if (level > 2047) begin
        clipped++;
        return 12'sd2047;
      end
      if (level < -2048) begin
        clipped++;
        return -12'sd2048;
      end
      return 12'(level);
    endfunction

    // Words of one sample, and the same without the step of jump_sample
    function void make(int sample, int symbol, int protocol,
                       output logic signed [11:0] words [129],
                       output logic signed [11:0] plain [129]);
      real common;
      real level;
      bit [31:0] draw;
      common = white * (2.0 * rng.uniform() - 1.0)
             + hum * $cos(2.0 * PI * hum_freq * sample + hum_phase);
      for (int e = 0; e < 129; e++) begin
        if (full_scale) begin
          draw     = rng.next();
          words[e] = draw[11:0];
          plain[e] = draw[11:0];
        end else begin
          level = offset[e] + gain[e] * common;
          if (symbol >= pen_from)
            for (int i = 0; i < 4; i++)
              if (pen_amp[e][i] != 0.0)
                level += pen_amp[e][i] * $cos(2.0 * PI * pen_freq[protocol][i] * sample + pen_phase[i]);
          plain[e] = clip(level);
          words[e] = (sample == jump_sample) ? clip(level + jump_size) : plain[e];
        end
      end
    endfunction

    // Words of a conversion that the block must not capture
    function void junk(output logic signed [11:0] words [129]);
      bit [31:0] draw;
      for (int e = 0; e < 129; e++) begin
        draw     = rng.next();
        words[e] = draw[11:0];
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Result words
  // ---------------------------------------------------------------------------

  // The stream sends each result memory in address order, 8k + 2i + q
  function automatic int word_channel(int w);
    return w / 8;
  endfunction

  function automatic int word_tone(int w);
    return (w >> 1) & 3;
  endfunction

  function automatic int word_component(int w);
    return w & 1;
  endfunction

  function automatic string describe_word(int w);
    return $sformatf("word %0d (channel %0d, tone %0d, %s)", w, word_channel(w),
                     word_tone(w), word_component(w) ? "Q" : "I");
  endfunction

endpackage
