// -----------------------------------------------------------------------------
// prx_tb.sv  Sign-off testbench of prx_top
// -----------------------------------------------------------------------------

module prx_tb;

  import prx_model_pkg::*;
  import prx_tb_pkg::*;

  localparam real WATCHDOG_NS    = 2.0e6;
  localparam real CORE_RESET_NS  = 200.0;
  localparam real APB_RESET_NS   = 160.0;
  localparam real NEAR_EDGE_NS   = 0.05;
  localparam real CLEAR_QUIET_NS = 7.5;
  localparam int  TAP_LOADS      = 8;
  localparam int  LINE_CYCLES    = 16;
  localparam real TAIL_HIGH_NS   = 200.0;
  localparam real START_HIGH_NS  = 20.0;
  localparam real GAP_HIGH_NS    = 30.0;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  real period_a_ns = 7.512;
  real period_b_ns = 10.416;
  real period_p_ns = 40.0;

  logic          clk_a      = 1'b0;
  logic          clk_b      = 1'b0;
  logic          pclk       = 1'b0;
  logic          scan_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          presetn    = 1'b0;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic [7:0]    scan_in    = 8'd0;
  logic [7:0]    scan_out;
  logic          core_clk_out;
  logic [1547:0] afe_data;
  logic          afe_convert;
  logic [31:0]   res_data;
  logic          res_valid;
  logic          res_last;
  logic          res_ready;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          line_sync;

  string       test_name;
  int unsigned seed;
  prx_regs     regs;
  prx_rng      rng;
  bit          armed          = 1'b0;
  real         first_valid_ns = -1.0;

  // core edges in a core reset
  real         rise_a_ns       = -1.0e9;
  real         rise_b_ns       = -1.0e9;
  real         core_rise_ns    = -1.0e9;
  real         reset_fall_ns   = -1.0e9;
  bit          reset_open      = 1'b0;
  bit          reset_near_edge = 1'b0;
  bit          reset_cleared   = 1'b0;
  int          reset_edges     = 0;
  int          resets_checked  = 0;
  int          resets_running  = 0;
  int          resets_skipped  = 0;
  int          resets_cleared  = 0;
  logic [31:0] res_data_seen;

  prx_top dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .core_clk_out (core_clk_out),
    .core_rst_n   (core_rst_n),
    .presetn      (presetn),
    .afe_data     (afe_data),
    .afe_convert  (afe_convert),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .line_sync    (line_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  prx_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  prx_tb_core core (
    .core_clk    (core_clk_out),
    .clk_a       (clk_a),
    .core_rst_n  (core_rst_n),
    .afe_convert (afe_convert),
    .afe_data    (afe_data),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .line_sync   (line_sync)
  );

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Clocks start at random phases once the plusargs are read
  bit  clocks_on = 1'b0;
  bit  test_go   = 1'b0;
  real offset_a;
  real offset_b;
  real offset_p;

  initial begin
    wait (clocks_on);
    #(offset_a * 1ns);
    forever begin
      clk_a = 1'b1;
      #(period_a_ns / 2.0 * 1ns);
      clk_a = 1'b0;
      #(period_a_ns / 2.0 * 1ns);
    end
  end

  initial begin
    wait (clocks_on);
    #(offset_b * 1ns);
    forever begin
      clk_b = 1'b1;
      #(period_b_ns / 2.0 * 1ns);
      clk_b = 1'b0;
      #(period_b_ns / 2.0 * 1ns);
    end
  end

  initial begin
    wait (clocks_on);
    #(offset_p * 1ns);
    forever begin
      pclk = 1'b1;
      #(period_p_ns / 2.0 * 1ns);
      pclk = 1'b0;
      #(period_p_ns / 2.0 * 1ns);
    end
  end

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  always @(negedge pclk) begin
    if (armed && !presetn && pready !== 1'b0)
      report_error("PREADY high while presetn is low");
  end

  // irq follows the image of IRQ_ENABLE and REFUSED. OVERRUN is set by core
  // at times the bench does not follow, so irq is known low only while its
  // enable is clear. The image must have held for three falling pclk edges,
  // which gives the port two rising edges to follow a change.
  logic [1:0] irq_expect [3] = '{2'b00, 2'b00, 2'b00};
  bit         irq_wrong      = 1'b0;

  // Known and value of irq
  function automatic logic [1:0] irq_image();
    if (regs == null || presetn !== 1'b1)
      return 2'b00;
    if (apb.refused && regs.irq_enable[IRQ_REFUSED])
      return 2'b11;
    if (!regs.irq_enable[IRQ_OVERRUN])
      return 2'b10;
    return 2'b00;
  endfunction

  always @(negedge pclk) begin
    logic [1:0] latest;
    latest     = irq_image();
    irq_expect = '{latest, irq_expect[0], irq_expect[1]};
    if (armed && irq_expect[0][1] && irq_expect[1] == irq_expect[0] && irq_expect[2] == irq_expect[0]
        && irq !== irq_expect[0][0]) begin
      if (!irq_wrong)
        report_error($sformatf("irq %b with IRQ_ENABLE 0x%0h and REFUSED %b", irq, regs.irq_enable,
                               apb.refused));
      irq_wrong = 1'b1;
    end else
      irq_wrong = 1'b0;
  end

  real pclk_rise_ns = -1.0e9;

  always @(posedge pclk)
    pclk_rise_ns = now_ns();

  always @(posedge res_valid) begin
    if (armed && first_valid_ns < 0.0)
      first_valid_ns = now_ns();
  end

  // Core follows the selected clock in phase. With no delays in the path the
  // input clock has always changed before core_clk_out rises, so its level
  // is read on that edge.
  always @(posedge core_clk_out) begin
    core_rise_ns = now_ns();
    if (reset_open)
      reset_edges++;
    if (armed && clk_a !== 1'b1 && clk_b !== 1'b1)
      report_error("core_clk_out rose while clk_a and clk_b are low");
    else if (armed && core.state == SEGMENT && (core.protocol == 0 ? clk_a !== 1'b1 : clk_b !== 1'b1))
      report_error($sformatf("core_clk_out rose while clk_%s is low", core.protocol ? "b" : "a"));
  end

  // A fall this close to an input clock edge may be sampled one edge later
  always @(posedge clk_a) begin
    rise_a_ns = now_ns();
    if (reset_open && rise_a_ns - reset_fall_ns < NEAR_EDGE_NS)
      reset_near_edge = 1'b1;
  end

  always @(posedge clk_b) begin
    rise_b_ns = now_ns();
    if (reset_open && rise_b_ns - reset_fall_ns < NEAR_EDGE_NS)
      reset_near_edge = 1'b1;
  end

  always @(negedge core_rst_n) begin
    if (armed) begin
      reset_open      = 1'b1;
      reset_fall_ns   = now_ns();
      reset_edges     = 0;
      reset_cleared   = 1'b0;
      reset_near_edge = now_ns() - rise_a_ns < NEAR_EDGE_NS || now_ns() - rise_b_ns < NEAR_EDGE_NS;
    end
  end

  always @(posedge core_rst_n) begin
    if (reset_open) begin
      reset_open = 1'b0;
      if (reset_near_edge)
        resets_skipped++;
      else begin
        resets_checked++;
        if (reset_edges == 1)
          resets_running++;
        if (reset_edges > 1)
          report_error($sformatf("core_clk_out rose %0d times in the core reset from %.3f ns", reset_edges,
                                 reset_fall_ns));
      end
      if (reset_cleared)
        resets_cleared++;
    end
  end

  // Without delays the port registers switch in the time step of the core
  // edge, after it has been recorded above. A clear in reset must instead
  // wait for core to have been quiet for 7.5 ns.
  always @(res_data or res_last) begin
    if (armed && now_ns() != core_rise_ns) begin
      if (core_rst_n !== 1'b0 || now_ns() - core_rise_ns < CLEAR_QUIET_NS)
        report_error($sformatf("res_data or res_last changed %.3f ns after a core_clk_out edge, core_rst_n %b",
                               now_ns() - core_rise_ns, core_rst_n));
      else if (reset_open && res_data_seen != 32'd0)
        reset_cleared = 1'b1;
    end
    res_data_seen = res_data;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Utility tasks
  // ---------------------------------------------------------------------------

  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(posedge pclk);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(negedge core_clk_out);
  endtask

  // Resets from time zero, with the checks armed once they have acted
  task automatic power_up(real core_ns, real apb_ns);
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    fork
      begin
        #(50ns);
        armed      = 1'b1;
        core.armed = 1'b1;
      end
      begin
        #(apb_ns * 1ns);
        presetn = 1'b1;
      end
      begin
        #(core_ns * 1ns);
        core_rst_n = 1'b1;
      end
    join
    regs.set_reset();
    wait_core_ready();
  endtask

  task automatic read_status(output logic [31:0] status);
    apb.read(REG_STATUS, status);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (!status[ST_CORE_RESET])
        return;
    end
    report_error("STATUS.CORE_RESET stays 1 after core_rst_n");
  endtask

  task automatic wait_cmd_idle();
    logic [31:0] status;
    for (int i = 0; i < 60; i++) begin
      read_status(status);
      if (!status[ST_CMD_BUSY])
        return;
    end
    report_error("STATUS.CMD_BUSY stays 1");
  endtask

  // Status snapshots lag core by some pclk cycles, so poll for the value
  task automatic expect_status(int bit_index, bit value, string what, int tries = 40);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_status(status);
      if (status[bit_index] == value)
        return;
    end
    report_error($sformatf("STATUS.%s stays %b", what, !value));
  endtask

  task automatic expect_overrun_count(int count);
    logic [31:0] data;
    for (int i = 0; i < 40; i++) begin
      apb.read(REG_OVERRUN_COUNT, data);
      if (data[15:0] == 16'(count))
        return;
    end
    report_error($sformatf("OVERRUN_COUNT reads %0d, expected %0d", data[15:0], count));
  endtask

  // OVERRUN as given, REFUSED from the image
  task automatic expect_irq_status(bit overrun, string what);
    apb.expect_read(REG_IRQ_STATUS, {30'd0, apb.refused, overrun}, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_irq(bit value, string what);
    wait_pclk(2);
    @(negedge pclk);
    if (irq !== value)
      report_error($sformatf("irq %b %s, expected %b", irq, what, value));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit chain = 1'b0);
    apb.write(addr, data, 1'b0, chain);
    regs.store(addr, data);
  endtask

  // Every configuration register from the image, back to back
  task automatic load_regs(bit chain_last = 1'b0);
    reg_write(REG_CONFIG, regs.config_word(), 1'b1);
    reg_write(REG_FRAME, regs.frame_word(), 1'b1);
    reg_write(REG_IRQ_ENABLE, {30'd0, regs.irq_enable}, 1'b1);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 4; i++)
        reg_write((p == 0 ? REG_NCO_A : REG_NCO_B) + 12'(4 * i), {8'd0, regs.nco[p][i]}, 1'b1);
    for (int p = 0; p < 2; p++)
      for (int t = 1; t < 16; t++)
        reg_write((p == 0 ? REG_DELAY_A : REG_DELAY_B) + 12'(4 * t), {24'd0, regs.delay[p][t]},
                  chain_last || p == 0 || t != 15);
  endtask

  task automatic check_regs(string when);
    apb.expect_read(REG_CONFIG, regs.config_word(), CONFIG_MASK, when);
    apb.expect_read(REG_FRAME, regs.frame_word(), FRAME_MASK, when);
    apb.expect_read(REG_IRQ_ENABLE, {30'd0, regs.irq_enable}, IRQ_MASK, when);
    apb.expect_read(REG_IRQ_STATUS, {30'd0, apb.refused, 1'b0}, 32'd1 << IRQ_REFUSED, when);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 4; i++)
        apb.expect_read((p == 0 ? REG_NCO_A : REG_NCO_B) + 12'(4 * i), {8'd0, regs.nco[p][i]},
                        32'hFFFF_FFFF, when);
    for (int p = 0; p < 2; p++)
      for (int t = 1; t < 16; t++)
        apb.expect_read((p == 0 ? REG_DELAY_A : REG_DELAY_B) + 12'(4 * t), {24'd0, regs.delay[p][t]},
                        32'hFFFF_FFFF, when);
  endtask

  task automatic command(logic [31:0] cmd, bit refuse = 1'b0);
    apb.write(REG_CTRL, cmd, refuse);
  endtask

  task automatic start_frame();
    core.expect_start(regs.cfg());
    command(CMD_START);
    wait_cmd_idle();
  endtask

  // START with a configuration write right behind it, which must be refused
  task automatic start_refusing(logic [11:0] addr, logic [31:0] data);
    core.expect_start(regs.cfg());
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    apb.write(addr, data, 1'b1);
    wait_cmd_idle();
    apb.expect_read(addr, regs.image(addr), 32'hFFFF_FFFF, "refused while START in flight");
  endtask

  task automatic wait_frame_done(real limit_us = 400.0);
    real limit;
    limit = now_ns() + limit_us * 1000.0;
    while (!core.drained()) begin
      if (now_ns() > limit) begin
        report_error($sformatf("frame not finished after %.0f us (tracker %s, %0d words outstanding)",
                               limit_us, core.state.name(), core.expected.size()));
        return;
      end
      wait_ns(100.0);
    end
    expect_status(ST_RUNNING, 1'b0, "RUNNING");
  endtask

  // Wait for the period that processes sample s of frame symbol m
  task automatic wait_sample(int m, int s, real limit_us = 400.0);
    real limit;
    limit = now_ns() + limit_us * 1000.0;
    while (!(core.state == SEGMENT && core.kind == SAMPLE && core.cur_symbol == m && core.cur_sample == s)) begin
      if (now_ns() > limit) begin
        report_error($sformatf("sample %0d of symbol %0d not reached", s, m));
        return;
      end
      @(negedge core_clk_out);
    end
  endtask

  task automatic wait_segments(int count, real limit_us = 400.0);
    real limit;
    limit = now_ns() + limit_us * 1000.0;
    while (core.segments < count || core.kind == PRIME) begin
      if (now_ns() > limit) begin
        report_error($sformatf("segment %0d not reached", count));
        return;
      end
      @(negedge core_clk_out);
    end
  endtask

  task automatic check_tap_delays(string when);
    logic [31:0] data;
    for (int t = 0; t < 16; t++) begin
      apb.read(REG_TAP_DELAY + 12'(4 * t), data);
      if (data[7:0] != core.model.tap_delay(t))
        report_error($sformatf("TAP_DELAY[%0d] %s reads %0d, model %0d", t, when, data[7:0],
                               core.model.tap_delay(t)));
    end
  endtask

  // L only changes on a line edge, so a read near one is repeated
  task automatic check_line_period(string when);
    logic [31:0] data;
    logic [31:0] status;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_pclk(16);
      apb.read(REG_LINE_PERIOD, data);
      read_status(status);
      if (data[15:0] == core.model.line_period() && status[ST_PERIOD_VALID] == core.model.period_valid())
        return;
      if (now_ns() - core.line_change_ns > 1500.0)
        break;
    end
    report_error($sformatf("LINE_PERIOD %s reads 0x%04h valid %b, model 0x%04h valid %b", when,
                           data[15:0], status[ST_PERIOD_VALID], core.model.line_period(),
                           core.model.period_valid()));
  endtask

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    wait_ns(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    presetn = 1'b0;
    wait_ns(length_ns);
    presetn = 1'b1;
    regs.set_reset();
  endtask

  // Released 5 ns after a pclk edge, so that the next edge is the first
  // after the release and takes the setup phase of an access with first set
  task automatic release_before_first_setup();
    @(posedge pclk);
    presetn = 1'b0;
    wait_ns(APB_RESET_NS);
    @(posedge pclk);
    #(5ns);
    presetn = 1'b1;
    regs.set_reset();
  endtask

  // Rising edge of line_sync in the middle of the period of frame sample n
  task automatic line_edge_at(int n);
    wait_sample(n / int'(core.cfg.samples), n % int'(core.cfg.samples));
    wait_core(128);
    core.pulse_line(LINE_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Scenes and settings
  // ---------------------------------------------------------------------------

  // NCO increment of bin b in a symbol of n samples
  function automatic bit [23:0] bin_increment(int b, int n);
    return 24'((longint'(b) << 24) / n);
  endfunction

  function automatic void tones_for(int samples);
    regs.nco[0][0] = bin_increment(1, samples);
    regs.nco[0][1] = bin_increment(2, samples);
    regs.nco[0][2] = bin_increment(3, samples);
    regs.nco[0][3] = bin_increment(5, samples);
    regs.nco[1][0] = bin_increment(1, samples) + 24'd4099;
    regs.nco[1][1] = bin_increment(2, samples) + 24'd811;
    regs.nco[1][2] = bin_increment(3, samples);
    regs.nco[1][3] = bin_increment(4, samples) + 24'd77;
  endfunction

  function automatic void spread_delays();
    bit [7:0] delays_a [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 20, 24, 32};
    bit [7:0] delays_b [16] = '{0, 2, 1, 5, 3, 9, 4, 11, 6, 13, 15, 19, 23, 29, 31, 40};
    for (int t = 1; t < 16; t++) begin
      regs.delay[0][t] = delays_a[t];
      regs.delay[1][t] = delays_b[t];
    end
  endfunction

  function automatic void set_frame(int samples, int symbols, int train);
    regs.samples = 8'(samples);
    regs.symbols = 8'(symbols);
    regs.train   = 8'(train);
  endfunction

  function automatic void set_lms(int mu, int cm_gain, int cm_shift);
    regs.mu       = 4'(mu);
    regs.cm_gain  = 3'(cm_gain);
    regs.cm_shift = 4'(cm_shift);
  endfunction

  // Display noise common to the panel with a pen on a few electrodes
  function automatic void panel_scene(int unsigned scene_seed, real white, real hum, int pen_from);
    core.scene = new(scene_seed);
    core.scene.white    = white;
    core.scene.hum      = hum;
    core.scene.pen_from = pen_from;
    core.scene.spread_gains(0.15);
    core.scene.tones_from(regs);
    core.scene.pen_amp[40][0] = 200.0;
    core.scene.pen_amp[40][2] = 200.0;
    core.scene.pen_amp[90][1] = 150.0;
    core.scene.pen_amp[91][3] = -120.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Sustained frame in protocol A with a common step for the CM latency
  task automatic test_workload();
    real idle_end;
    real average;
    int  changed [6];
    bit  latency_ok;

    power_up(400.0, 300.0);
    set_lms(1, 3, 4);
    set_frame(16, 6, 2);
    tones_for(16);
    spread_delays();
    regs.irq_enable[IRQ_OVERRUN] = 1'b1;
    load_regs();

    panel_scene(seed, 400.0, 250.0, 2);
    core.scene.jump_sample = 4 * 16 + 5;
    core.scene.jump_size   = 1000;
    core.shadow_on         = 1'b1;
    core.shadow_plain      = 1'b1;

    // idle stretch with register traffic
    for (int i = 0; i < 12; i++) begin
      logic [31:0] data;
      read_status(data);
      apb.read(REG_CONFIG, data);
      wait_ns(400.0);
    end

    idle_end = now_ns();
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    start_frame();
    wait_sample(1, 3);
    expect_status(ST_RUNNING, 1'b1, "RUNNING");
    wait_frame_done();

    if (core.symbols_received != 6)
      report_error($sformatf("%0d symbols received, expected 6", core.symbols_received));
    if (core.scene.clipped != 0)
      report_error($sformatf("scene clipped %0d words", core.scene.clipped));
    expect_overrun_count(0);
    expect_irq_status(1'b0, "after the frame");
    if (irq !== 1'b0)
      report_error("irq high with no overrun");

    // throughput
    if (core.sample_cycle_count < 60)
      report_error($sformatf("only %0d sample intervals measured", core.sample_cycle_count));
    average = real'(core.sample_cycle_sum) / real'(core.sample_cycle_count);
    $display("sample cycles: %0d intervals, %0d to %0d", core.sample_cycle_count,
             core.sample_cycle_min, core.sample_cycle_max);
    if (core.sample_cycle_min == core.sample_cycle_max)
      $display("FIGURE sample_cycles %0d", core.sample_cycle_min);
    else
      $display("FIGURE sample_cycles %.3f", average);

    // The step in sample 5 of symbol 4 leaves the differences alone, so
    // only the CM reference can carry it into the results.
    latency_ok = core.mismatches == 0 && error_count == 0;
    for (int k = 0; k < 6; k++) begin
      changed[k] = core.changed_channels(k);
      $display("symbol %0d: %0d channels changed by the step", k, changed[k]);
    end
    for (int k = 0; k < 4; k++)
      if (changed[k] != 0) begin
        report_error($sformatf("symbol %0d changed before the step", k));
        latency_ok = 1'b0;
      end
    if (changed[4] != 128) begin
      $display("step reached %0d of 128 channels, no latency figure", changed[4]);
      latency_ok = 1'b0;
    end
    if (latency_ok)
      $display("FIGURE cm_latency_cycles 6");
  endtask

  // Register map, field rules and quiet data ports with no frame
  task automatic test_idle();
    logic [31:0] data;
    bit          error;
    logic [11:0] unused [9] = '{12'h020, 12'h03C, 12'h060, 12'h07C, 12'h080, 12'h0C0, 12'h140, 12'h800, 12'hFFC};

    power_up(300.0, 200.0);
    core.set_ready(READY_RANDOM, 0.5);
    core.line_mode      = 2;
    core.line_period_ns = 2500.0;
    core.line_jitter_ns = 300.0;

    // reset values
    apb.expect_read(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_STATUS, 32'd0, 32'h1F, "reset");
    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_FRAME, FRAME_RESET, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_OVERRUN_COUNT, 32'd0, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_LINE_PERIOD, 32'd0, 32'hFFFF_FFFF, "reset");
    check_regs("reset");
    apb.expect_read(REG_TAP_DELAY, 32'd0, 32'hFF, "tap 0");

    // unlisted addresses
    foreach (unused[i]) begin
      apb.expect_read(unused[i], 32'd0, 32'hFFFF_FFFF, "unlisted");
      apb.write(unused[i], 32'hFFFF_FFFF);
      apb.expect_read(unused[i], 32'd0, 32'hFFFF_FFFF, "unlisted after write");
    end

    // field widths
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    apb.expect_read(REG_CONFIG, CONFIG_MASK, 32'hFFFF_FFFF, "all ones");
    reg_write(REG_FRAME, 32'hFFFF_FFFF);
    apb.expect_read(REG_FRAME, FRAME_MASK, 32'hFFFF_FFFF, "all ones");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb.expect_read(REG_IRQ_ENABLE, IRQ_MASK, 32'hFFFF_FFFF, "all ones");
    reg_write(REG_CONFIG, 32'h0000_0000);
    apb.expect_read(REG_CONFIG, 32'd0, 32'hFFFF_FFFF, "zero");

    // one distinct value per NCO and delay register
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++)
        reg_write((p == 0 ? REG_NCO_A : REG_NCO_B) + 12'(4 * i), rng.next() | 32'hFF00_0000);
      for (int t = 1; t < 16; t++)
        reg_write((p == 0 ? REG_DELAY_A : REG_DELAY_B) + 12'(4 * t), 32'(rng.range(1, 255)) | 32'hFFFF_FF00);
    end
    check_regs("pattern");

    // refused values
    apb.write(REG_FRAME, 32'h0001_0107, 1'b1);
    apb.write(REG_FRAME, 32'h0001_0100, 1'b1);
    apb.write(REG_DELAY_A + 12'd12, 32'd0, 1'b1);
    apb.write(REG_DELAY_B + 12'd60, 32'd0, 1'b1);
    check_regs("after refused writes");
    reg_write(REG_FRAME, 32'h0003_0208);
    apb.expect_read(REG_FRAME, 32'h0003_0208, 32'hFFFF_FFFF, "eight samples");
    command(CMD_START | CMD_STOP, 1'b1);
    command(CMD_START | CMD_SWITCH, 1'b1);
    command(CMD_STOP | CMD_SWITCH, 1'b1);
    command(CMD_START | CMD_STOP | CMD_SWITCH, 1'b1);
    command(32'd0);
    apb.expect_read(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "read back");

    // STOP while idle, W1C of REFUSED and with nothing pending, read-only registers
    command(CMD_STOP);
    wait_cmd_idle();
    expect_irq_status(1'b0, "after refused writes");
    if (irq !== 1'b1)
      report_error("irq low with REFUSED and IRQ_ENABLE set");
    apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_irq_status(1'b0, "after W1C");
    apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_irq_status(1'b0, "W1C while clear");
    apb.write(REG_STATUS, 32'hFFFF_FFFF);
    apb.write(REG_OVERRUN_COUNT, 32'hFFFF_FFFF);
    apb.write(REG_LINE_PERIOD, 32'hFFFF_FFFF);
    apb.write(REG_TAP_DELAY, 32'hFFFF_FFFF);
    apb.expect_read(REG_STATUS, 32'd0, 32'h1F, "after write");
    apb.expect_read(REG_OVERRUN_COUNT, 32'd0, 32'hFFFF, "after write");
    apb.expect_read(REG_LINE_PERIOD, 32'd0, 32'hFFFF, "after write");
    apb.expect_read(REG_TAP_DELAY, 32'd0, 32'hFF, "after write");
    check_regs("after read-only writes");
    if (irq !== 1'b0)
      report_error("irq high while idle");

    // APB reset alone, released just after a pclk edge
    reg_write(REG_IRQ_ENABLE, 32'd1);
    @(posedge pclk);
    #(5ns);
    pulse_apb_reset(APB_RESET_NS);
    apb.expect_read(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "first access after presetn");
    check_regs("after presetn");
    apb.expect_read(REG_STATUS, 32'd0, 32'h1F, "after presetn");
    @(posedge pclk);
    #(12ns);
    pulse_apb_reset(APB_RESET_NS + 20.0);
    reg_write(REG_FRAME, 32'h0010_0A09);
    apb.expect_read(REG_FRAME, 32'h0010_0A09, 32'hFFFF_FFFF, "written first after presetn");

    // setup phase on the first edge after the release: one wait state, then
    // the field rules as they stand after the reset
    release_before_first_setup();
    apb.access(1'b0, REG_CONFIG, 32'd0, data, error, 1'b0, 1'b1);
    if (error || data !== CONFIG_RESET)
      report_error($sformatf("APB: CONFIG read on the first edge after presetn gives 0x%08h, PSLVERR %b",
                             data, error));
    release_before_first_setup();
    apb.write(REG_FRAME, 32'h0012_0B0A, 1'b0, 1'b0, 1'b1);
    regs.store(REG_FRAME, 32'h0012_0B0A);
    apb.expect_read(REG_FRAME, 32'h0012_0B0A, 32'hFFFF_FFFF, "written on the first edge after presetn");
    release_before_first_setup();
    apb.write(REG_FRAME, 32'h0001_0107, 1'b1, 1'b0, 1'b1);
    apb.expect_read(REG_FRAME, FRAME_RESET, 32'hFFFF_FFFF, "refused on the first edge after presetn");
    expect_irq_status(1'b0, "refusal on the first edge after presetn");

    // edges on line_sync while idle are ignored
    wait_ns(6000.0);
    if (core.line_edges != 0)
      report_error("bench: line edges counted while idle");
    apb.expect_read(REG_LINE_PERIOD, 32'd0, 32'hFFFF, "line edges while idle");
    apb.expect_read(REG_STATUS, 32'd0, 32'h1F, "line edges while idle");
    if (core.strobes != 0 || core.words_received != 0)
      report_error("data ports active while idle");
  endtask

  // A to B to A inside one frame, the second switch after a strobe
  task automatic test_switch();
    power_up(400.0, 300.0);
    set_lms(1, 3, 4);
    set_frame(8, 6, 3);
    tones_for(8);
    spread_delays();
    regs.irq_enable[IRQ_OVERRUN] = 1'b1;
    load_regs();
    panel_scene(seed, 350.0, 200.0, 0);
    core.set_ready(READY_RANDOM, 0.8);

    start_frame();

    // a new configuration written in the first segment waits for the next START
    wait_sample(0, 2);
    set_lms(2, 2, 5);
    set_frame(9, 2, 1);
    tones_for(9);
    for (int t = 1; t < 16; t++) begin
      regs.delay[0][t] = 8'(3 * t + 1);
      regs.delay[1][t] = 8'(2 * t + 3);
    end
    load_regs();
    check_regs("written while running");

    wait_sample(1, 0);
    wait_core(20);
    command(CMD_SWITCH);
    core.plan_switch(1);
    wait_cmd_idle();

    wait_segments(2);
    wait_core(300);
    expect_status(ST_PROTOCOL, 1'b1, "PROTOCOL");
    wait_sample(3, 7);
    wait_core(60);
    command(CMD_SWITCH);
    core.plan_switch(3, 1'b1);
    wait_cmd_idle();

    wait_frame_done();
    expect_status(ST_PROTOCOL, 1'b0, "PROTOCOL");
    if (core.switches != 2 || core.segments != 3)
      report_error($sformatf("%0d switches in %0d segments", core.switches, core.segments));
    if (core.symbols_received != 6)
      report_error($sformatf("%0d symbols received, expected 6", core.symbols_received));
    if (core.strobes - core.captures != 1)
      report_error($sformatf("%0d strobes for %0d captures", core.strobes, core.captures));
    expect_overrun_count(0);
    expect_irq_status(1'b0, "after switches");
    if (irq !== 1'b0)
      report_error("irq after switches");

    // the next frame takes the values written during the last one
    start_frame();
    wait_frame_done();
    if (core.symbols_received != 8)
      report_error($sformatf("%0d symbols received in two frames, expected 8", core.symbols_received));

    switch_gap_lines();
  endtask

  real gap_offsets [3] = '{55.0, 70.0, 85.0};

  // Fifteen lines of two periods, the last closed in the segment's last
  // sample, then one edge between the end of the flush period and the next
  // prime. Each case is a frame of its own after a core reset, so that no L
  // is kept from the case before, and cases alternate A to B and B to A.
  task automatic switch_gap_lines();
    logic [31:0] status;
    logic [31:0] data;
    int          from;
    int          segments;
    int          allowed;
    real         offset;
    real         flush_end_ns;
    real         edge_ns;
    string       when;

    core.set_ready(READY_HIGH);
    regs.line_locked = 1'b0;
    reg_write(REG_CONFIG, regs.config_word());
    set_frame(8, 0, 255);
    reg_write(REG_FRAME, regs.frame_word());

    for (int i = 0; i < 2 * $size(gap_offsets); i++) begin
      from   = i % 2;
      offset = gap_offsets[i / 2];
      pulse_core_reset(CORE_RESET_NS);
      wait_core_ready();
      if (from == 1) begin
        command(CMD_SWITCH);
        core.idle_switch();
        wait_cmd_idle();
      end
      expect_status(ST_PROTOCOL, from[0], "PROTOCOL");
      start_frame();

      // SWITCH early in symbol 3, so that period 33 is the flush
      for (int n = 1; n < 32; n += 2) begin
        if (n == 27) begin
          wait_sample(3, 2);
          wait_core(20);
          command(CMD_SWITCH);
          core.plan_switch(3);
          wait_cmd_idle();
        end
        line_edge_at(n);
      end
      while (core.state != GAP)
        @(negedge core_clk_out);
      if (core.model.period_valid())
        report_error("bench: L valid after 15 lines before a switch");

      // edge after the flush period, before the next prime
      segments     = core.segments;
      flush_end_ns = core.flush_edge_ns + 256.0 * core.period_ns[from];
      wait_ns(flush_end_ns + offset - now_ns());
      if (core.segments != segments)
        report_error($sformatf("bench: prime period less than %.0f ns after the flush", offset));
      edge_ns = now_ns();
      core.pulse_line_ignored(GAP_HIGH_NS);
      wait_ns(edge_ns + 3000.0 - now_ns());

      allowed = convert_period(31, 1 - from);
      when    = $sformatf("after a line edge %.0f ns after the flush of a switch from %s", offset, from ? "B" : "A");
      expect_line_ignored(when, allowed, status, data);
      if (core.model.period_valid())
        report_error($sformatf("bench: model L valid %s", when));
      if (core.segments == segments + 1)
        $display("line edge %.0f ns after the flush of a switch from %s: prime %.1f ns after the flush, STATUS 0x%02h, LINE_PERIOD %0d",
                 offset, from ? "B" : "A", core.prime_edge_ns - flush_end_ns, status[4:0], data[15:0]);
    end

    // end the last frame early in the new segment's first symbol
    wait_sample(4, 2);
    wait_core(20);
    command(CMD_STOP);
    core.plan_stop(4);
    wait_cmd_idle();
    wait_frame_done();
    expect_status(ST_PROTOCOL, 1'b0, "PROTOCOL");
  endtask

  // One START with a reset placed k pclk cycles after its write
  int sweep_outcomes [3] = '{0, 0, 0};

  task automatic sweep_point(int kind, int k);
    int  started;
    real release_ns;
    core.expect_start(regs.cfg(), 2);
    started = core.frames_started;
    command(CMD_START);
    wait_ns(k == 0 ? 1.0 : 40.0 * k + 1.0 + 30.0 * rng.uniform());
    case (kind)
      0: pulse_core_reset(CORE_RESET_NS);
      1: pulse_apb_reset(APB_RESET_NS);
      default: begin
        fork
          pulse_core_reset(CORE_RESET_NS);
          pulse_apb_reset(APB_RESET_NS);
        join
      end
    endcase
    release_ns = now_ns();
    wait_core_ready();
    wait_cmd_idle();
    wait_ns(1500.0);
    sweep_outcomes[core.frames_started - started > 2 ? 2 : core.frames_started - started]++;
    if (kind == 0 && k == 0 && core.last_prime_ns < release_ns)
      report_error("START lost although core_rst_n came before core could take it");
    core.forbid_start();
    if (core.state != IDLE) begin
      pulse_core_reset(CORE_RESET_NS);
      wait_core_ready();
    end
    wait_cmd_idle();
  endtask

  // Core reset lengths after which the status is read, in B and A in turn
  real status_lengths [4] = '{1450.0, 1000.0, 5000.0, 3000.0};

  task automatic test_resets();
    logic [31:0] data;
    int          words;
    string       names [3] = '{"core_rst_n", "presetn", "both"};

    power_up(400.0, 300.0);
    set_lms(1, 3, 4);
    set_frame(8, 2, 255);
    tones_for(8);
    spread_delays();
    load_regs();
    panel_scene(seed, 350.0, 200.0, 0);

    // core reset while the stream sends
    start_frame();
    wait_sample(1, 0);
    while (core.words_received < 100)
      @(negedge core_clk_out);
    wait_ns(rng.uniform() * 10.0);
    pulse_core_reset(CORE_RESET_NS);
    if (res_valid !== 1'b0)
      report_error("res_valid high after core_rst_n");

    // a command as soon as CORE_RESET falls
    wait_core_ready();
    start_frame();
    wait_frame_done();
    if (core.symbols_received != 2)
      report_error($sformatf("%0d symbols after the core reset, expected 2", core.symbols_received));
    check_regs("after core_rst_n");
    apb.expect_read(REG_STATUS, 32'd0, 32'h1B, "after the frame");

    // long core reset in the first symbol, CTRL refused meanwhile
    start_frame();
    wait_sample(0, 3);
    core_rst_n = 1'b0;
    expect_status(ST_CORE_RESET, 1'b1, "CORE_RESET");
    command(CMD_START, 1'b1);
    reg_write(REG_CONFIG, regs.config_word() ^ 32'h0000_0010);
    wait_ns(400.0);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_ns(3000.0);
    if (core.state != IDLE)
      report_error("frame running after a refused START");
    apb.expect_read(REG_STATUS, 32'd0, 32'h1F, "after refused START");
    apb.expect_read(REG_CONFIG, regs.config_word(), CONFIG_MASK, "written during core reset");
    expect_overrun_count(0);

    // APB reset during a frame that has overrun once
    set_frame(8, 3, 255);
    regs.irq_enable[IRQ_OVERRUN] = 1'b1;
    load_regs();
    start_frame();
    wait_sample(1, 1);
    core.set_ready(READY_LOW);
    wait_sample(2, 1);
    core.set_ready(READY_HIGH);
    expect_overrun_count(1);
    expect_irq_status(1'b1, "after an overrun");
    wait_pclk(2);
    if (irq !== 1'b1)
      report_error("irq low with OVERRUN and IRQ_ENABLE set");
    while (!res_valid)
      @(negedge core_clk_out);
    @(posedge pclk);
    #(5ns);
    presetn = 1'b0;
    #(APB_RESET_NS * 1ns);
    @(posedge pclk);
    #(3ns);
    presetn = 1'b1;
    regs.set_reset();
    apb.expect_read(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "first access after presetn");
    expect_irq_status(1'b0, "after presetn");
    if (irq !== 1'b0)
      report_error("irq high after presetn");
    check_regs("after presetn");
    expect_overrun_count(1);
    wait_frame_done();
    if (core.symbols_received != 4)
      report_error($sformatf("%0d symbols received in two frames, expected 4", core.symbols_received));
    if (core.overruns != 1)
      report_error("bench: expected one overrun");

    // both resets at their minimum length during a frame
    set_lms(1, 3, 4);
    set_frame(8, 2, 255);
    tones_for(8);
    spread_delays();
    load_regs();
    start_frame();
    wait_sample(1, 2);
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_apb_reset(APB_RESET_NS);
    join
    wait_core_ready();
    check_regs("after both resets");
    expect_overrun_count(0);
    apb.expect_read(REG_STATUS, 32'd0, 32'h1B, "after both resets");

    // resets over the cycles of a START handshake
    for (int kind = 0; kind < 3; kind++) begin
      sweep_outcomes = '{0, 0, 0};
      for (int k = 0; k < 12; k++)
        sweep_point(kind, k);
      $display("%s sweep: %0d lost, %0d taken once, %0d taken twice", names[kind],
               sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
    end
    core.set_ready(READY_HIGH);

    // core reset in the middle of a dump, then a frame over the old memories
    set_lms(2, 3, 4);
    set_frame(8, 3, 2);
    tones_for(8);
    spread_delays();
    load_regs();
    data  = core.symbols_received;
    words = core.words_received;
    start_frame();
    wait_sample(1, 0);
    wait_core(120);
    if (res_valid !== 1'b0 || core.words_received != words)
      report_error("bench: stream active in the first dump");
    pulse_core_reset(CORE_RESET_NS);
    wait_core_ready();
    start_frame();
    wait_frame_done();
    if (core.symbols_received != data + 3)
      report_error($sformatf("%0d symbols after the reset in a dump, expected %0d", core.symbols_received,
                             data + 3));

    // a normal frame at the end
    set_lms(1, 3, 4);
    set_frame(8, 2, 1);
    tones_for(8);
    spread_delays();
    load_regs();
    data = core.symbols_received;
    start_frame();
    wait_frame_done();
    if (core.symbols_received != data + 2)
      report_error("final frame incomplete");

    // status read right after core resets in both protocols and of 1 to 5 us
    foreach (status_lengths[i])
      for (int skew = 0; skew < 2; skew++)
        status_after_reset(i % 2 == 0, status_lengths[i], skew);
  endtask

  function automatic string status_name(logic [11:0] addr);
    if (addr == REG_STATUS)
      return "STATUS";
    if (addr == REG_OVERRUN_COUNT)
      return "OVERRUN_COUNT";
    if (addr == REG_LINE_PERIOD)
      return "LINE_PERIOD";
    return $sformatf("TAP_DELAY[%0d]", int'(addr[5:2]));
  endfunction

  // Bits that a core reset clears, CMD_BUSY left out of STATUS
  function automatic logic [31:0] cleared_mask(logic [11:0] addr);
    if (addr == REG_STATUS)
      return 32'h1B;
    if (addr >= REG_TAP_DELAY)
      return 32'hFF;
    return 32'hFFFF;
  endfunction

  task automatic check_cleared(logic [11:0] addr, logic [31:0] data, bit error, real after_ns, real length_ns,
                               int protocol);
    if (error)
      report_error($sformatf("APB: read of %s gave PSLVERR", status_name(addr)));
    if ((data & cleared_mask(addr)) != 32'd0)
      report_error($sformatf("%s reads 0x%0h %.0f ns after a core reset of %.0f ns in protocol %s, with CORE_RESET 0, expected 0",
                             status_name(addr), data & cleared_mask(addr), after_ns, length_ns,
                             protocol ? "B" : "A"));
  endtask

  // A frame with a valid L and two overruns, ended by core_rst_n. STATUS is
  // then read back to back, one read every two pclk cycles. The snapshot
  // copied as CORE_RESET falls can stand for a single pclk cycle, so each
  // case runs twice with the reads one cycle apart (skew 0 and 1).
  task automatic status_after_reset(int protocol, real length_ns, int skew);
    logic [11:0] order [$];
    logic [31:0] data;
    logic [31:0] want;
    bit          error;
    int          reads;
    real         limit;
    real         release_ns;

    if (core.protocol != protocol) begin
      command(CMD_SWITCH);
      core.idle_switch();
      wait_cmd_idle();
    end
    expect_status(ST_PROTOCOL, protocol[0], "PROTOCOL");
    set_frame(8, 0, 255);
    reg_write(REG_FRAME, regs.frame_word());
    core.set_ready(READY_LOW);
    start_frame();

    // lines of one period until L is valid
    for (int n = 0; n < 17; n++)
      line_edge_at(n);
    limit = now_ns() + 200000.0;
    while (core.overruns < 2 && now_ns() < limit)
      @(negedge core_clk_out);
    if (!core.model.period_valid() || core.overruns < 2)
      report_error($sformatf("bench: L valid %b and %0d overruns before the core reset, expected 1 and 2",
                             core.model.period_valid(), core.overruns));

    // state before the reset
    want = (32'd1 << ST_RUNNING) | (32'(protocol) << ST_PROTOCOL) | (32'd1 << ST_PERIOD_VALID);
    for (reads = 0; reads < 40; reads++) begin
      read_status(data);
      if ((data & 32'h1B) == want)
        break;
    end
    if ((data & 32'h1B) != want)
      report_error($sformatf("STATUS reads 0x%02h before the core reset, expected 0x%02h", data & 32'h1B, want));
    apb.read(REG_OVERRUN_COUNT, data);
    if (data[15:0] == 16'd0)
      report_error("OVERRUN_COUNT reads 0 before the core reset, expected 1 or more");
    check_line_period("before the core reset");
    check_tap_delays("before the core reset");

    pulse_core_reset(length_ns);
    release_ns = now_ns();
    core.set_ready(READY_HIGH);
    wait_pclk(skew);

    // STATUS until CORE_RESET falls
    reads = 0;
    do begin
      apb.access(1'b0, REG_STATUS, 32'd0, data, error, 1'b1);
      reads++;
    end while (data[ST_CORE_RESET] && reads < 60);
    if (data[ST_CORE_RESET])
      report_error($sformatf("STATUS.CORE_RESET stays 1 for %0d reads after core_rst_n", reads));

    // every field of the snapshot from that read on
    check_cleared(REG_STATUS, data, error, now_ns() - release_ns, length_ns, protocol);
    order = '{REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_OVERRUN_COUNT, REG_LINE_PERIOD};
    for (int t = 1; t < 16; t++)
      order.push_back(REG_TAP_DELAY + 12'(4 * t));
    order.push_back(REG_STATUS);
    foreach (order[i]) begin
      apb.access(1'b0, order[i], 32'd0, data, error, i < order.size() - 1);
      check_cleared(order[i], data, error, now_ns() - release_ns, length_ns, protocol);
    end
  endtask

  // Random stalls, then two overruns with the interrupt off and on
  task automatic test_backpressure();
    power_up(400.0, 300.0);
    set_lms(1, 3, 4);
    set_frame(12, 6, 255);
    tones_for(12);
    spread_delays();
    load_regs();
    panel_scene(seed, 400.0, 200.0, 0);
    core.set_ready(READY_RANDOM, 0.75);

    start_frame();
    wait_sample(1, 0);
    core.set_ready(READY_LOW);
    wait_core(600);
    core.set_ready(READY_RANDOM, 0.75);
    wait_sample(2, 0);
    core.set_ready(READY_RANDOM, 0.7, 1.0 / 1500.0, 150, 300);

    // overrun with the interrupt disabled
    wait_sample(3, 2);
    core.set_ready(READY_LOW);
    wait_sample(4, 1);
    core.set_ready(READY_HIGH);
    expect_overrun_count(1);
    expect_irq_status(1'b1, "first overrun");
    if (irq !== 1'b0)
      report_error("irq with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'd1);
    wait_pclk(2);
    if (irq !== 1'b1)
      report_error("irq low after IRQ_ENABLE");
    apb.write(REG_IRQ_STATUS, 32'd0);
    expect_irq_status(1'b1, "after writing 0");
    apb.write(REG_IRQ_STATUS, 32'd1);
    expect_irq_status(1'b0, "after W1C");
    wait_pclk(2);
    if (irq !== 1'b0)
      report_error("irq high after W1C");

    // overrun of the flush dump with the interrupt enabled
    wait_sample(5, 2);
    core.set_ready(READY_LOW);
    while (core.state != IDLE)
      @(negedge core_clk_out);
    wait_core(300);
    core.set_ready(READY_RANDOM, 0.7);
    expect_overrun_count(2);
    expect_irq_status(1'b1, "second overrun");
    wait_pclk(2);
    if (irq !== 1'b1)
      report_error("irq low after the second overrun");
    wait_frame_done();
    if (core.overruns != 2 || core.symbols_received != 4)
      report_error($sformatf("%0d symbols received with %0d dropped, expected 4 and 2",
                             core.symbols_received, core.overruns));
    apb.write(REG_IRQ_STATUS, 32'd1);
    wait_pclk(2);
    if (irq !== 1'b0)
      report_error("irq high after the second W1C");
  endtask

  // Short and long tap delays, right after reset and after an idle gap
  task automatic test_history();
    bit [7:0] delays [16] = '{0, 1, 255, 2, 255, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 1};

    // configure while core is still in reset
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    fork
      begin
        #(50ns);
        armed      = 1'b1;
        core.armed = 1'b1;
      end
    join_none
    wait_ns(200.0);
    presetn = 1'b1;
    regs.set_reset();
    expect_status(ST_CORE_RESET, 1'b1, "CORE_RESET");
    command(CMD_START, 1'b1);
    set_lms(1, 3, 4);
    set_frame(8, 3, 255);
    tones_for(8);
    for (int t = 1; t < 16; t++) begin
      regs.delay[0][t] = delays[t];
      regs.delay[1][t] = delays[16 - t];
    end
    load_regs();
    panel_scene(seed, 600.0, 300.0, 0);
    core_rst_n = 1'b1;
    wait_core_ready();
    start_frame();
    wait_frame_done();

    // long gap, stronger signal and longer symbols
    wait_ns(40000.0);
    set_frame(16, 3, 2);
    reg_write(REG_FRAME, regs.frame_word());
    panel_scene(seed + 11, 800.0, 400.0, 1);
    core.scene.common_offset(-500.0);
    start_frame();
    wait_frame_done();

    // full-scale words drive every saturation
    wait_ns(5000.0);
    set_lms(0, 0, 0);
    set_frame(8, 2, 255);
    reg_write(REG_CONFIG, regs.config_word());
    reg_write(REG_FRAME, regs.frame_word());
    core.scene = new(seed + 23);
    core.scene.full_scale = 1'b1;
    start_frame();
    wait_frame_done();
    if (core.symbols_received != 8)
      report_error($sformatf("%0d symbols received, expected 8", core.symbols_received));
  endtask

  // Complete frames with nothing early and every symbol once
  task automatic test_frame();
    real symbol1_ns;

    power_up(400.0, 300.0);
    set_lms(2, 3, 3);
    set_frame(8, 4, 1);
    tones_for(8);
    spread_delays();
    load_regs();
    panel_scene(seed, 500.0, 250.0, 1);

    first_valid_ns = -1.0;
    start_frame();
    wait_sample(1, 0);
    symbol1_ns = now_ns();
    if (first_valid_ns >= 0.0 || core.words_received != 0)
      report_error("result word before the first symbol ended");
    wait_frame_done();
    wait_ns(5000.0);
    if (core.symbols_received != 4 || core.dumps != 4)
      report_error($sformatf("%0d symbols received from %0d dumps, expected 4", core.symbols_received, core.dumps));

    // odd symbol length, full-scale words, and increments whose four tones
    // read every entry of the sine table within the 33 samples
    set_lms(0, 0, 0);
    set_frame(11, 3, 2);
    regs.nco[0] = '{24'h2B819B, 24'h3F19D2, 24'hC1200E, 24'h5A40D5};
    reg_write(REG_CONFIG, regs.config_word());
    reg_write(REG_FRAME, regs.frame_word());
    for (int i = 0; i < 4; i++)
      reg_write(REG_NCO_A + 12'(4 * i), {8'd0, regs.nco[0][i]});
    core.scene = new(seed + 5);
    core.scene.full_scale = 1'b1;
    start_frame();
    wait_frame_done();
    if (core.symbols_received != 7)
      report_error($sformatf("%0d symbols received, expected 7", core.symbols_received));

    frame_tail_lines();
    start_edge_lines();
  endtask

  task automatic expect_no_line_period(string when);
    logic [31:0] data;
    logic [31:0] status;
    wait_pclk(16);
    apb.read(REG_LINE_PERIOD, data);
    read_status(status);
    if (status[ST_PERIOD_VALID] || data[15:0] != 16'd0)
      report_error($sformatf("LINE_PERIOD %s reads %0d with PERIOD_VALID %b, expected 0 and 0", when,
                             data[15:0], status[ST_PERIOD_VALID]));
  endtask

  // No L, or where allowed is given, that L valid
  task automatic expect_line_ignored(string when, int allowed, output logic [31:0] status,
                                     output logic [31:0] data);
    bit none;
    bit other;
    read_status(status);
    apb.read(REG_LINE_PERIOD, data);
    none  = !status[ST_PERIOD_VALID] && data[15:0] == 16'd0;
    other = allowed >= 0 && status[ST_PERIOD_VALID] && data[15:0] == 16'(allowed);
    if (!none && !other)
      report_error($sformatf("STATUS and LINE_PERIOD %s read 0x%02h and %0d, expected PERIOD_VALID 0 and LINE_PERIOD 0%s",
                             when, status[4:0], data[15:0],
                             allowed >= 0 ? $sformatf(", or PERIOD_VALID 1 and LINE_PERIOD %0d", allowed) : ""));
  endtask

  // Fifteen lines of two periods end in the frame's last sample, so that
  // a line closed after the flush would count the flush period alone. The
  // stream is held, so the frame has not ended when the tail edges come.
  task automatic frame_tail_lines();
    int tail_cycles;

    set_frame(8, 4, 255);
    reg_write(REG_FRAME, regs.frame_word());
    core.set_ready(READY_LOW);
    start_frame();
    for (int n = 1; n < 32; n += 2)
      line_edge_at(n);
    while (core.state != IDLE)
      @(negedge core_clk_out);
    wait_core(256 + LINE_CYCLES);
    if (core.model.period_valid() || core.expected.size() == 0)
      report_error("bench: L valid or the stream drained before the frame's tail");
    expect_no_line_period("after 15 lines");

    // three edges while the stream still holds the last symbol
    tail_cycles = int'($ceil(TAIL_HIGH_NS / core.period_ns[core.protocol]));
    repeat (3) begin
      wait_ns(1000.0 + 1000.0 * rng.uniform());
      core.pulse_line(tail_cycles);
    end
    wait_ns(1000.0);
    core.set_ready(READY_HIGH);
    wait_frame_done();
    expect_no_line_period("after line edges in the frame's tail");
  endtask

  real start_offsets [5] = '{6.0, 14.0, 22.0, 30.0, 38.0};

  // Fifteen lines of two periods end in the frame's last sample, so that the
  // flush period is counted after the last edge. After 2 to 3 us of idle one
  // edge follows the START of a one-symbol frame, before its prime. Each
  // offset from the CTRL write runs after a core reset, which clears any
  // kept L.
  task automatic start_edge_lines();
    logic [31:0] status;
    logic [31:0] data;
    real         write_ns;
    real         edge_ns;
    string       when;

    core.set_ready(READY_HIGH);
    regs.line_locked = 1'b0;
    reg_write(REG_CONFIG, regs.config_word());

    foreach (start_offsets[i]) begin
      pulse_core_reset(CORE_RESET_NS);
      wait_core_ready();
      set_frame(8, 4, 255);
      reg_write(REG_FRAME, regs.frame_word());
      start_frame();
      for (int n = 1; n < 32; n += 2)
        line_edge_at(n);
      wait_frame_done();
      if (core.model.period_valid())
        report_error("bench: L valid after 15 lines");
      wait_ns(2000.0 + 1000.0 * rng.uniform());

      // edge after the pclk edge that ends the START write
      set_frame(8, 1, 255);
      reg_write(REG_FRAME, regs.frame_word());
      core.expect_start(regs.cfg());
      command(CMD_START);
      write_ns = pclk_rise_ns;
      wait_ns(write_ns + start_offsets[i] - now_ns());
      if (core.state != IDLE)
        report_error($sformatf("bench: prime period less than %.0f ns after START", start_offsets[i]));
      edge_ns = now_ns();
      core.pulse_line_ignored(START_HIGH_NS);
      wait_ns(edge_ns + 2000.0 - now_ns());

      when = $sformatf("after a line edge %.0f ns after START", start_offsets[i]);
      expect_line_ignored(when, -1, status, data);
      if (core.model.period_valid())
        report_error($sformatf("bench: model L valid %s", when));
      if (core.state == SEGMENT)
        $display("line edge %.0f ns after START: prime %.1f ns after the edge, STATUS 0x%02h, LINE_PERIOD %0d",
                 start_offsets[i], core.prime_edge_ns - edge_ns, status[4:0], data[15:0]);
    end
    wait_frame_done();
  endtask

  // Line-locked frame of unlimited length on lines of 3.7 samples
  task automatic start_line_locked();
    power_up(400.0, 300.0);
    regs.line_locked = 1'b1;
    set_lms(1, 3, 4);
    set_frame(8, 0, 255);
    tones_for(8);
    spread_delays();
    load_regs();
    panel_scene(seed, 350.0, 200.0, 0);
    core.line_mode      = 1;
    core.line_period_ns = 3.70 * 256.0 * period_a_ns;
    core.line_jitter_ns = 20.0 * period_a_ns;
    core.line_next_ns   = now_ns() + 2000.0;
    start_frame();
  endtask

  task automatic wait_line_period();
    real limit;
    limit = now_ns() + 300000.0;
    while (!core.model.period_valid() && now_ns() < limit)
      @(negedge core_clk_out);
    if (!core.model.period_valid())
      report_error("bench: no line period measured");
  endtask

  // Delay of tap t after step s of a line-locked load, with the new delays
  // entering at tap 15
  function automatic bit [7:0] load_delay(bit [7:0] old_delays [16], bit [7:0] new_delays [16], int t, int s);
    return (t + s <= 15) ? old_delays[t + s] : new_delays[t + s - 15];
  endfunction

  // Tap that would hold a delay of 1 in the same snapshot if the taps had
  // also shifted at step 0, or 0 where the value shows no step of the load
  function automatic int shifted_tap(bit [7:0] old_delays [16], bit [7:0] new_delays [16], int t, bit [7:0] value);
    for (int s = 1; s < 15; s++)
      if (load_delay(old_delays, new_delays, t, s) == value)
        return (t + s <= 15) ? 16 - s : 15 - s;
    return 0;
  endfunction

  // TAP_DELAY read back to back over in-frame delay loads
  task automatic tap_loads(int loads);
    bit [7:0]    old_delays [16];
    bit [7:0]    new_delays [16];
    logic [31:0] data;
    bit          error;
    bit          more;
    bit          found;
    bit [7:0]    reads [$];
    int          taps [$];
    int          segments;
    int          tap;
    int          rotation;
    real         limit;
    real         prime_ns;

    // each SWITCH is written early in a segment's first symbol
    wait_sample(core.cur_symbol + 1, 0);
    rotation = 1;
    for (int load = 0; load < loads; load++) begin
      for (int t = 1; t < 16; t++)
        old_delays[t] = core.model.tap_delay(t);
      new_delays = old_delays;
      wait_segments(core.segments);
      wait_core(20);
      segments = core.segments;
      command(CMD_SWITCH);
      core.plan_switch(core.cur_symbol);

      // The APB side copies a status snapshot every three pclk cycles, so
      // back-to-back reads see every other snapshot twice. Once the new delays
      // are known, the step that a read shows picks the next tap, the one that
      // would hold a delay of 1 in that snapshot had the taps also shifted at
      // step 0.
      reads.delete();
      taps.delete();
      prime_ns = 0.0;
      limit    = now_ns() + 400000.0;
      tap      = rotation;
      do begin
        if (prime_ns == 0.0 && core.segments != segments) begin
          prime_ns = now_ns();
          limit    = prime_ns + 1000.0;
          for (int t = 1; t < 16; t++)
            new_delays[t] = core.model.tap_delay(t);
        end
        more = now_ns() < limit;
        apb.access(1'b0, REG_TAP_DELAY + 12'(4 * tap), 32'd0, data, error, more);
        if (error)
          report_error($sformatf("APB: read of TAP_DELAY[%0d] gave PSLVERR", tap));
        reads.push_back(data[7:0]);
        taps.push_back(tap);
        tap = (prime_ns == 0.0) ? 0 : shifted_tap(old_delays, new_delays, tap, data[7:0]);
        if (tap == 0) begin
          rotation = (rotation == 15) ? 1 : rotation + 1;
          tap      = rotation;
        end
      end while (more);
      if (prime_ns == 0.0)
        report_error($sformatf("no segment after SWITCH %0d", load));

      // each read is a delay that its tap holds at some step of the load
      foreach (reads[i]) begin
        found = 1'b0;
        for (int s = 0; s < 16; s++)
          found |= (load_delay(old_delays, new_delays, taps[i], s) == reads[i]);
        if (!found)
          report_error($sformatf("TAP_DELAY[%0d] reads %0d in delay load %0d, a delay that tap never holds in it",
                                 taps[i], reads[i], load));
      end
    end
    wait_segments(core.segments);
    wait_core(3 * 256);
    check_tap_delays("after the last load");
  endtask

  // Line-locked delays from a measured line period across switches
  task automatic test_linelock();
    start_line_locked();
    wait_sample(0, 3);
    check_tap_delays("before L is valid");
    check_line_period("before L is valid");

    // wait for a valid L
    wait_line_period();
    check_line_period("after 16 lines");

    // switch in the next symbol, delays from the converted L
    wait_sample(core.cur_symbol + 1, 0);
    command(CMD_SWITCH);
    core.plan_switch(core.cur_symbol);
    wait_segments(2);
    wait_core(3 * 256);
    check_tap_delays("after the switch");
    check_line_period("after the switch");

    // an even number of loads keeps protocol B
    tap_loads(TAP_LOADS);
    wait_sample(core.cur_symbol + 2, 0);
    command(CMD_STOP);
    core.plan_stop(core.cur_symbol);
    wait_frame_done();

    // a new frame in protocol B starts from the kept L
    set_frame(8, 1, 255);
    reg_write(REG_FRAME, regs.frame_word());
    start_frame();
    wait_sample(0, 4);
    check_tap_delays("at frame start in B");
    wait_frame_done();
    expect_status(ST_PROTOCOL, 1'b1, "PROTOCOL");

    // idle switch back to A converts L again
    core.line_mode = 0;
    command(CMD_SWITCH);
    core.idle_switch();
    wait_cmd_idle();
    expect_status(ST_PROTOCOL, 1'b0, "PROTOCOL");
    check_line_period("after the idle switch");

    tap_delays_at_start();
  endtask

  // TAP_DELAY read in turn from a START whose line-locked load replaces
  // register delays of 181 to 195 by those of L = 48 (3t). A core reset
  // clears the kept L first, so that the frame before it runs on the
  // register delays and measures L itself.
  task automatic tap_delays_at_start();
    bit [7:0]    old_delays [16];
    bit [7:0]    new_delays [16];
    bit [7:0]    reads [$];
    int          taps [$];
    real         times [$];
    logic [31:0] data;
    bit          error;
    bit          more;
    int          segments;
    int          tap;
    real         limit;
    real         start_ns;

    pulse_core_reset(CORE_RESET_NS);
    wait_core_ready();
    command(CMD_SWITCH);
    core.idle_switch();
    wait_cmd_idle();
    expect_status(ST_PROTOCOL, 1'b1, "PROTOCOL");
    regs.line_locked = 1'b1;
    reg_write(REG_CONFIG, regs.config_word());
    for (int t = 1; t < 16; t++)
      reg_write(REG_DELAY_B + 12'(4 * t), 32'(180 + t));
    set_frame(8, 8, 255);
    reg_write(REG_FRAME, regs.frame_word());

    // lines of three periods
    start_frame();
    for (int n = 0; n < 64; n += 3)
      line_edge_at(n);
    wait_frame_done();
    if (!core.model.period_valid() || core.model.line_period() != 16'd48)
      report_error($sformatf("bench: L %0d valid %b after lines of 3 periods, expected 48", core.model.line_period(),
                             core.model.period_valid()));
    check_line_period("after lines of 3 periods");
    check_tap_delays("on the register delays of B");

    // reads from the START to 2 us after the segment start
    for (int t = 1; t < 16; t++)
      old_delays[t] = core.model.tap_delay(t);
    set_frame(8, 2, 255);
    reg_write(REG_FRAME, regs.frame_word());
    segments = core.segments;
    core.expect_start(regs.cfg());
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    start_ns = 0.0;
    limit    = now_ns() + 20000.0;
    tap      = 1;
    do begin
      if (start_ns == 0.0 && core.segments != segments) begin
        start_ns = now_ns();
        limit    = start_ns + 2000.0;
      end
      more = now_ns() < limit;
      apb.access(1'b0, REG_TAP_DELAY + 12'(4 * tap), 32'd0, data, error, more);
      if (error)
        report_error($sformatf("APB: read of TAP_DELAY[%0d] gave PSLVERR", tap));
      reads.push_back(data[7:0]);
      taps.push_back(tap);
      times.push_back(now_ns());
      tap = (tap == 15) ? 1 : tap + 1;
    end while (more);
    if (start_ns == 0.0)
      report_error("no frame start within 20 us of START");
    for (int t = 1; t < 16; t++) begin
      new_delays[t] = core.model.tap_delay(t);
      if (new_delays[t] != 8'((t * 48 + 8) >> 4))
        report_error($sformatf("bench: model delay %0d for tap %0d from L = 48", new_delays[t], t));
    end

    foreach (reads[i])
      if (reads[i] != old_delays[taps[i]] && reads[i] != new_delays[taps[i]])
        report_error($sformatf("TAP_DELAY[%0d] reads %0d at %.0f ns from the segment start, expected %0d before the load or %0d after it",
                               taps[i], reads[i], times[i] - start_ns, old_delays[taps[i]], new_delays[taps[i]]));
    wait_cmd_idle();
    wait_frame_done();
    check_tap_delays("after the load at frame start");
  endtask

  // Delay loads alone, without the rest of linelock
  task automatic test_tapload();
    start_line_locked();
    wait_line_period();
    tap_loads(TAP_LOADS);
    wait_sample(core.cur_symbol + 1, 0);
    command(CMD_STOP);
    core.plan_stop(core.cur_symbol);
    wait_frame_done();
  endtask

  // A segment longer than the history, then line-locked delays at their limit
  task automatic test_long();
    bit [7:0] delays [16] = '{0, 255, 1, 254, 128, 253, 2, 200, 64, 250, 17, 255, 100, 240, 33, 251};
    real      limit;

    power_up(400.0, 300.0);
    regs.line_locked = 1'b1;
    set_lms(1, 3, 4);
    set_frame(8, 0, 255);
    tones_for(8);
    for (int t = 1; t < 16; t++) begin
      regs.delay[0][t] = delays[t];
      regs.delay[1][t] = delays[16 - t];
    end
    load_regs();
    panel_scene(seed, 350.0, 200.0, 0);
    core.line_mode      = 1;
    core.line_period_ns = 17.5 * 256.0 * period_a_ns;
    core.line_jitter_ns = 30.0 * period_a_ns;
    core.line_next_ns   = now_ns() + 2000.0;

    // register delays until L is valid, so that taps of 255 samples come into use
    start_frame();
    wait_sample(0, 3);
    check_tap_delays("before L is valid");
    limit = now_ns() + 900000.0;
    while ((!core.model.period_valid() || core.frame_sample < 264) && now_ns() < limit)
      @(negedge core_clk_out);
    if (!core.model.period_valid() || core.frame_sample < 264)
      report_error("bench: no line period within the long segment");
    wait_sample(core.cur_symbol + 1, 0);
    command(CMD_STOP);
    core.plan_stop(core.cur_symbol);
    wait_frame_done();
    check_line_period("after 16 long lines");

    // the next frame loads delays from L, the longest clamped to 255
    core.line_mode = 0;
    set_frame(8, 2, 255);
    reg_write(REG_FRAME, regs.frame_word());
    start_frame();
    wait_sample(0, 3);
    if (core.model.tap_delay(15) != 8'd255 || core.model.tap_delay(14) == 8'd255)
      report_error($sformatf("bench: line-locked delays %0d and %0d, expected 255 only for tap 15",
                             core.model.tap_delay(14), core.model.tap_delay(15)));
    check_tap_delays("clamped");
    wait_frame_done();
    if (core.symbols_received != core.dumps || core.overruns != 0)
      report_error($sformatf("%0d symbols received from %0d dumps", core.symbols_received, core.dumps));
    expect_overrun_count(0);
  endtask

  // Energy of the non-pen channels in symbol k, DUT against no adaptation
  function automatic real residual_ratio(int k, int pens [$]);
    real own;
    real raw;
    real i_sum;
    real q_sum;
    bit  skip;
    own = 0.0;
    raw = 0.0;
    for (int c = 0; c < 128; c++) begin
      skip = 1'b0;
      foreach (pens[p])
        if (c == pens[p] - 1 || c == pens[p])
          skip = 1'b1;
      if (skip)
        continue;
      for (int t = 0; t < 4; t++) begin
        core.tone_value(1'b0, k, c, t, i_sum, q_sum);
        own += i_sum * i_sum + q_sum * q_sum;
        core.tone_value(1'b1, k, c, t, i_sum, q_sum);
        raw += i_sum * i_sum + q_sum * q_sum;
      end
    end
    return raw > 0.0 ? own / raw : 0.0;
  endfunction

  // Pen magnitude on both channels of electrode e relative to the ideal
  task automatic check_pen(int first_symbol, int last_symbol, int e, int tone, real amplitude,
                           real tolerance);
    real i_sum;
    real q_sum;
    real ideal;
    real ratio;
    ideal = amplitude * 2047.0 * regs.samples / 32.0;
    for (int k = first_symbol; k <= last_symbol; k++)
      for (int c = e - 1; c <= e; c++) begin
        core.tone_value(1'b0, k, c, tone, i_sum, q_sum);
        ratio = $sqrt(i_sum * i_sum + q_sum * q_sum) / ideal;
        if (ratio < 1.0 - tolerance || ratio > 1.0 + tolerance)
          report_error($sformatf("pen on electrode %0d, channel %0d, tone %0d, symbol %0d at %.3f of its amplitude",
                                 e, c, tone, k, ratio));
      end
  endtask

  // DC offset on every electrode, pen kept out of training
  task automatic test_dc_pen();
    int  pens [$] = '{20, 70, 110};
    real ratio;
    real mean;
    real i_sum;
    real q_sum;

    power_up(400.0, 300.0);
    set_lms(1, 3, 4);
    set_frame(16, 4, 2);
    tones_for(16);
    spread_delays();
    load_regs();

    // with display noise
    core.scene = new(seed);
    core.scene.white    = 400.0;
    core.scene.hum      = 200.0;
    core.scene.pen_from = 2;
    core.scene.spread_gains(0.15);
    core.scene.common_offset(-900.0);
    core.scene.tones_from(regs);
    core.scene.pen_amp[20][0]  = 250.0;
    core.scene.pen_amp[70][1]  = 200.0;
    core.scene.pen_amp[70][2]  = 200.0;
    core.scene.pen_amp[110][3] = 300.0;
    core.shadow_on    = 1'b1;
    core.shadow_train = 0;
    start_frame();
    wait_frame_done();
    if (core.scene.clipped != 0)
      report_error($sformatf("scene clipped %0d words", core.scene.clipped));
    mean = 0.0;
    for (int k = 0; k < 4; k++) begin
      ratio = residual_ratio(k, pens);
      $display("symbol %0d: residual display noise %.3f of the unfiltered level", k, ratio);
      if (k >= 2)
        mean += ratio / 2.0;
    end
    if (mean > 0.65)
      report_error($sformatf("display noise not cancelled after training (%.3f)", mean));
    check_pen(2, 3, 20, 0, 250.0, 0.3);
    check_pen(2, 3, 70, 1, 200.0, 0.3);
    check_pen(2, 3, 70, 2, 200.0, 0.3);
    check_pen(2, 3, 110, 3, 300.0, 0.3);

    // without display noise the pen must come through whole
    core.clear_history();
    set_frame(8, 3, 2);
    tones_for(8);
    load_regs();
    core.scene = new(seed + 3);
    core.scene.pen_from = 2;
    core.scene.common_offset(700.0);
    core.scene.tones_from(regs);
    core.scene.pen_amp[20][0]  = 250.0;
    core.scene.pen_amp[70][1]  = 200.0;
    core.scene.pen_amp[110][3] = 300.0;
    start_frame();
    wait_frame_done();
    check_pen(2, 2, 20, 0, 250.0, 0.03);
    check_pen(2, 2, 70, 1, 200.0, 0.03);
    check_pen(2, 2, 110, 3, 300.0, 0.03);
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 128; c++)
        for (int t = 0; t < 4; t++) begin
          core.tone_value(1'b0, k, c, t, i_sum, q_sum);
          if (i_sum != 0.0 || q_sum != 0.0)
            report_error($sformatf("channel %0d tone %0d not zero in silent symbol %0d", c, t, k));
        end
  endtask

  // Command ordering and refusals
  task automatic test_commands();
    power_up(400.0, 300.0);
    core.set_ready(READY_RANDOM, 0.9);

    // configuration and START back to back, then refusals while in flight
    set_lms(1, 3, 4);
    set_frame(9, 2, 1);
    tones_for(9);
    spread_delays();
    panel_scene(seed, 350.0, 200.0, 1);
    core.expect_start(regs.cfg());
    load_regs(1'b1);
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    apb.write(REG_CONFIG, 32'h0000_7731, 1'b1);
    wait_cmd_idle();
    apb.expect_read(REG_CONFIG, regs.config_word(), CONFIG_MASK, "refused while START in flight");

    // START while running, with a new FRAME for the next one
    wait_sample(0, 2);
    set_frame(8, 0, 255);
    reg_write(REG_FRAME, regs.frame_word());
    apb.expect_read(REG_FRAME, regs.frame_word(), FRAME_MASK, "written while running");
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    apb.write(REG_CTRL, CMD_STOP, 1'b1);
    wait_cmd_idle();
    wait_frame_done();
    if (core.frames_started != 1 || core.symbols_received != 2)
      report_error("START while running changed the frame");

    // STOP ends a frame of unlimited length at the next symbol end
    core.expect_start(regs.cfg());
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    apb.expect_read(REG_STATUS, 32'd1 << ST_CMD_BUSY, 32'd1 << ST_CMD_BUSY, "right after START");
    wait_cmd_idle();
    wait_sample(2, 1);
    command(CMD_STOP);
    core.plan_stop(2);
    wait_frame_done();
    if (core.symbols_received != 5)
      report_error($sformatf("%0d symbols received, expected 5", core.symbols_received));

    // STOP late in a symbol, after its last strobe
    start_refusing(REG_NCO_A + 12'd8, 32'h0012_3456);
    wait_sample(1, 7);
    wait_core(40);
    command(CMD_STOP);
    core.plan_stop(1, 1'b1);
    wait_frame_done();
    if (core.symbols_received != 7)
      report_error($sformatf("%0d symbols received, expected 7", core.symbols_received));

    // STOP and SWITCH at one symbol end
    start_refusing(REG_DELAY_B + 12'd28, 32'h0000_0033);
    wait_sample(1, 0);
    command(CMD_STOP);
    wait_cmd_idle();
    command(CMD_SWITCH);
    core.plan_stop(1);
    core.plan_switch(1);
    wait_cmd_idle();
    wait_frame_done();
    if (core.symbols_received != 9)
      report_error($sformatf("%0d symbols received, expected 9", core.symbols_received));
    expect_status(ST_PROTOCOL, 1'b1, "PROTOCOL");

    // a frame in protocol B, configured and started back to back
    set_frame(8, 2, 255);
    regs.nco[1][0] = bin_increment(1, 8);
    core.expect_start(regs.cfg());
    reg_write(REG_FRAME, regs.frame_word(), 1'b1);
    reg_write(REG_NCO_B, {8'd0, regs.nco[1][0]}, 1'b1);
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    apb.write(REG_CTRL, CMD_STOP, 1'b1);
    wait_cmd_idle();
    wait_frame_done();
    if (core.symbols_received != 11)
      report_error($sformatf("%0d symbols received, expected 11", core.symbols_received));

    // SWITCH while idle acts at once, STOP while idle does nothing
    command(CMD_SWITCH);
    core.idle_switch();
    wait_cmd_idle();
    expect_status(ST_PROTOCOL, 1'b0, "PROTOCOL");
    command(CMD_STOP);
    wait_cmd_idle();
    wait_ns(2000.0);
    apb.expect_read(REG_STATUS, 32'd0, 32'h7, "STOP while idle");
    set_frame(8, 1, 255);
    reg_write(REG_FRAME, regs.frame_word());
    start_refusing(REG_FRAME, 32'h0000_0309);
    wait_sample(0, 2);
    if (core.protocol != 0)
      report_error("bench: frame after the idle switch not in protocol A");
    wait_frame_done();
    if (core.symbols_received != 12)
      report_error($sformatf("%0d symbols received, expected 12", core.symbols_received));
    expect_overrun_count(0);

    // SWITCH early in a symbol, then STOP in its last sample
    set_frame(8, 0, 255);
    reg_write(REG_FRAME, regs.frame_word());
    start_frame();
    wait_sample(1, 1);
    command(CMD_SWITCH);
    core.plan_switch(1);
    wait_cmd_idle();
    wait_sample(1, 7);
    wait_core(40);
    command(CMD_STOP);
    core.plan_stop(1);
    wait_cmd_idle();
    wait_frame_done();
    if (core.symbols_received != 14 || core.segments != 7)
      report_error($sformatf("%0d symbols in %0d segments, expected 14 in 7", core.symbols_received,
                             core.segments));
    expect_status(ST_PROTOCOL, 1'b1, "PROTOCOL");
  endtask

  // Minimum resets at time zero from any start state, then a short frame
  task automatic test_random();
    power_up(CORE_RESET_NS, APB_RESET_NS);
    set_lms(1, 3, 4);
    set_frame(8, 2, 255);
    tones_for(8);
    for (int t = 1; t < 16; t++) begin
      regs.delay[0][t] = 8'(t);
      regs.delay[1][t] = 8'(2 * t);
    end
    load_regs();
    panel_scene(seed, 400.0, 200.0, 0);
    start_frame();
    wait_frame_done();
    if (core.symbols_received != 2)
      report_error($sformatf("%0d symbols received, expected 2", core.symbols_received));
    expect_overrun_count(0);
    expect_irq_status(1'b0, "after the frame");
  endtask

  int refusals = 0;

  // The write just refused must have set REFUSED, which is then cleared
  task automatic expect_refused(string what);
    refusals++;
    expect_irq_status(1'b0, what);
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
    expect_irq_status(1'b0, {what, ", then W1C"});
  endtask

  // One frame of one symbol with a configuration write refused behind its START
  task automatic refuse_in_flight(logic [11:0] addr, logic [31:0] data, string what);
    start_refusing(addr, data);
    expect_refused(what);
    wait_frame_done();
  endtask

  // A symbol dropped at the flush dump, with res_ready low until the frame ends
  task automatic overrun_frame(int count);
    set_frame(8, 2, 255);
    reg_write(REG_FRAME, regs.frame_word());
    core.set_ready(READY_LOW);
    start_frame();
    while (core.state != IDLE)
      @(negedge core_clk_out);
    wait_core(300);
    core.set_ready(READY_HIGH);
    expect_overrun_count(count);
    wait_frame_done();
  endtask

  // REFUSED from each refused write, its W1C, both enables and presetn
  task automatic test_refused();
    logic [31:0] data;
    bit          error;
    logic [31:0] multiple [4] = '{CMD_START | CMD_STOP, CMD_START | CMD_SWITCH, CMD_STOP | CMD_SWITCH,
                                  CMD_START | CMD_STOP | CMD_SWITCH};
    logic [31:0] single   [3] = '{CMD_START, CMD_STOP, CMD_SWITCH};

    // Random stalls left by the commands run could set OVERRUN, so res_ready
    // is held high.
    power_up(400.0, 300.0);
    core.set_ready(READY_HIGH);
    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "reset");
    apb.expect_read(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "reset");
    set_lms(1, 3, 4);
    set_frame(8, 1, 255);
    tones_for(8);
    spread_delays();
    regs.irq_enable = 2'b10;
    load_regs();
    panel_scene(seed, 300.0, 150.0, 0);

    // CTRL with more than one command
    foreach (multiple[i]) begin
      command(multiple[i], 1'b1);
      expect_refused($sformatf("CTRL 0x%0h", multiple[i]));
    end

    // a command while CMD_BUSY, after STOP while idle and after START
    apb.write(REG_CTRL, CMD_STOP, 1'b0, 1'b1);
    apb.write(REG_CTRL, CMD_STOP, 1'b1);
    expect_refused("STOP while CMD_BUSY");
    wait_cmd_idle();
    core.expect_start(regs.cfg());
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    apb.write(REG_CTRL, CMD_SWITCH, 1'b1);
    expect_refused("SWITCH while CMD_BUSY");
    wait_cmd_idle();
    wait_frame_done();

    // each command while CORE_RESET
    core_rst_n = 1'b0;
    expect_status(ST_CORE_RESET, 1'b1, "CORE_RESET");
    foreach (single[i]) begin
      command(single[i], 1'b1);
      expect_refused($sformatf("CTRL 0x%0h while CORE_RESET", single[i]));
    end
    core_rst_n = 1'b1;
    wait_core_ready();

    // values out of range
    apb.write(REG_FRAME, 32'h0004_0207, 1'b1);
    expect_refused("SAMPLES 7");
    apb.write(REG_FRAME, 32'h00FF_FF00, 1'b1);
    expect_refused("SAMPLES 0");
    apb.write(REG_DELAY_A + 12'd4, 32'd0, 1'b1);
    expect_refused("DELAY_A[1] 0");
    apb.write(REG_DELAY_B + 12'd60, 32'hFFFF_FF00, 1'b1);
    expect_refused("DELAY_B[15] 0");
    check_regs("after refused values");

    // configuration writes while a START is in flight
    refuse_in_flight(REG_CONFIG, 32'h0000_3351, "CONFIG while START in flight");
    refuse_in_flight(REG_FRAME, 32'h0002_0209, "FRAME while START in flight");
    refuse_in_flight(REG_NCO_A + 12'd4, 32'h0055_AA55, "NCO_A[1] while START in flight");
    refuse_in_flight(REG_NCO_B + 12'd12, 32'h00AA_55AA, "NCO_B[3] while START in flight");
    refuse_in_flight(REG_DELAY_A + 12'd20, 32'h0000_0011, "DELAY_A[5] while START in flight");
    refuse_in_flight(REG_DELAY_B + 12'd60, 32'h0000_00F0, "DELAY_B[15] while START in flight");
    $display("refused cases: %0d, each setting REFUSED", refusals);

    // accepted writes and reads leave REFUSED clear
    core.expect_start(regs.cfg());
    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
    wait_cmd_idle();
    wait_frame_done();
    reg_write(REG_FRAME, 32'h0001_0108);
    reg_write(REG_DELAY_A + 12'd4, 32'd1);
    reg_write(REG_CONFIG, 32'h0000_2231);
    reg_write(REG_NCO_B, 32'h0012_3456);
    command(32'd0);
    apb.write(REG_DELAY_A, 32'd0);
    apb.write(REG_DELAY_B, 32'd0);
    apb.write(12'h020, 32'd0);
    apb.write(REG_STATUS, 32'hFFFF_FFFF);
    apb.write(REG_TAP_DELAY, 32'd0);
    apb.write(REG_IRQ_STATUS, 32'd0);
    for (int a = 0; a < 80; a++)
      apb.read(12'(4 * a), data);
    apb.read(12'hFFC, data);
    expect_irq_status(1'b0, "after accepted writes and reads");
    check_regs("after accepted writes");

    // W1C clears REFUSED only with bit 1 set, and a read is no W1C
    apb.write(REG_FRAME, 32'h0001_0105, 1'b1);
    apb.access(1'b0, REG_IRQ_STATUS, 32'hFFFF_FFFF, data, error);
    if (error || data !== 32'd1 << IRQ_REFUSED)
      report_error($sformatf("APB: read of 0x008 with pwdata all ones gives 0x%08h, PSLVERR %b", data, error));
    expect_irq_status(1'b0, "after a read with pwdata all ones");
    apb.write(REG_IRQ_STATUS, 32'd0);
    expect_irq_status(1'b0, "after writing 0");
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
    expect_irq_status(1'b0, "after W1C of OVERRUN");
    apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFC);
    expect_irq_status(1'b0, "after W1C of bits 31 to 2");
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
    expect_irq_status(1'b0, "after W1C of REFUSED");

    // back to back: refusal then W1C, W1C then refusal, refusal then read
    apb.write(REG_DELAY_B + 12'd8, 32'd0, 1'b1, 1'b1);
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
    expect_irq_status(1'b0, "refusal then W1C");
    command(CMD_STOP | CMD_SWITCH, 1'b1);
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED, 1'b0, 1'b1);
    apb.write(REG_FRAME, 32'h0001_0106, 1'b1, 1'b1);
    expect_irq_status(1'b0, "W1C then refusal");
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED, 1'b0, 1'b1);
    apb.write(REG_DELAY_A + 12'd60, 32'd0, 1'b1, 1'b1);
    expect_irq_status(1'b0, "read right after a refusal");
    expect_irq(1'b1, "with REFUSED enabled");

    // irq from each bit and its enable
    reg_write(REG_IRQ_ENABLE, 32'd0);
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
    overrun_frame(1);
    expect_irq_status(1'b1, "overrun alone");
    expect_irq(1'b0, "with OVERRUN and no enable");
    apb.write(REG_FRAME, 32'h0001_0103, 1'b1);
    expect_irq_status(1'b1, "overrun and refusal");
    expect_irq(1'b0, "with both bits and no enable");
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
    expect_irq(1'b1, "with both bits and OVERRUN enabled");
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
    expect_irq_status(1'b1, "W1C of REFUSED alone");
    expect_irq(1'b1, "with OVERRUN enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
    expect_irq(1'b1, "with OVERRUN and both enables");
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_REFUSED);
    expect_irq(1'b0, "with OVERRUN and REFUSED enabled");
    apb.write(REG_FRAME, 32'h0001_0101, 1'b1);
    expect_irq(1'b1, "with both bits and REFUSED enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
    expect_irq(1'b1, "with both bits and both enables");
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
    expect_irq_status(1'b0, "W1C of OVERRUN alone");
    expect_irq(1'b1, "with REFUSED and both enables");
    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
    expect_irq(1'b0, "with REFUSED and OVERRUN enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
    expect_irq_status(1'b0, "after both W1C");
    expect_irq(1'b0, "with both enables and no bit");

    // presetn clears both bits and both enables, irq at once
    overrun_frame(2);
    apb.write(REG_CTRL, CMD_STOP | CMD_START, 1'b1);
    expect_irq_status(1'b1, "before presetn");
    check_regs("before presetn");
    expect_irq(1'b1, "before presetn");
    @(posedge pclk);
    #(rng.uniform() * period_p_ns * 1ns);
    presetn = 1'b0;
    wait_ns(APB_RESET_NS);
    if (irq !== 1'b0)
      report_error("irq high in presetn");
    presetn = 1'b1;
    regs.set_reset();
    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "after presetn");
    apb.expect_read(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "after presetn");
    expect_irq(1'b0, "after presetn");

    // a refusal as the first access after presetn, released just after an
    // edge and just before one
    @(posedge pclk);
    #(5ns);
    pulse_apb_reset(APB_RESET_NS);
    apb.write(REG_FRAME, 32'h0001_0107, 1'b1);
    expect_refused("refusal first after presetn");
    @(posedge pclk);
    #(5ns);
    presetn = 1'b0;
    wait_ns(APB_RESET_NS);
    @(posedge pclk);
    #(period_p_ns * 1ns - 3ns);
    presetn = 1'b1;
    regs.set_reset();
    command(CMD_START | CMD_SWITCH, 1'b1);
    expect_refused("refusal first after a late presetn release");

    // a refusal whose setup phase meets the first edge after the release
    release_before_first_setup();
    apb.write(REG_DELAY_B + 12'd16, 32'd0, 1'b1, 1'b0, 1'b1);
    expect_refused("refusal on the first edge after presetn");
    check_regs("at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    wait_ns(1000.0);
    $display("%0d frames, %0d ended, %0d segments, %0d strobes, %0d samples, %0d symbols, %0d words, %0d dropped",
             core.frames_started, core.frames_done, core.segments, core.strobes, core.captures,
             core.symbols_received, core.words_received, core.overruns);
    if (resets_checked + resets_skipped > 0)
      $display("core resets: %0d edge counts checked (%0d with one edge), %0d skipped near a clock edge, %0d cleared a nonzero res_data",
               resets_checked, resets_running, resets_skipped, resets_cleared);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // Starts just after time zero, once the agent has made its models
  initial begin
    #1ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_a_ns))
      period_a_ns = 7.512;
    regs = new();
    rng  = new(seed);
    first_valid_ns = -1.0;
    core.seed(seed);
    core.period_ns[0] = period_a_ns;
    core.period_ns[1] = period_b_ns;

    offset_a = rng.uniform() * period_a_ns;
    offset_b = rng.uniform() * period_b_ns;
    offset_p = rng.uniform() * period_p_ns;
    clocks_on = 1'b1;

    $display("test %s, seed %0d, clk_a %.3f ns", test_name, seed, period_a_ns);
    if (!(test_name inside {"workload", "idle", "switch", "resets", "backpressure", "history", "frame", "linelock", "long",
                            "dc_pen", "commands", "random", "refused", "tapload"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_go = 1'b1;
  end

  // One process per test keeps each compiled process small
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch") begin
      test_switch();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "history") begin
      test_history();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "frame") begin
      test_frame();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "linelock") begin
      test_linelock();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "long") begin
      test_long();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "dc_pen") begin
      test_dc_pen();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "commands") begin
      test_commands();
      test_refused();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "refused") begin
      test_refused();
      finish_run();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tapload") begin
      test_tapload();
      finish_run();
    end
  end

endmodule
