// -----------------------------------------------------------------------------
// prx_switch_tb.sv  Clock switch and reset simulation of prx_top
// -----------------------------------------------------------------------------

module prx_switch_tb;

  import prx_model_pkg::*;
  import prx_tb_pkg::*;

  localparam real WATCHDOG_NS   = 5.0e6;
  localparam real DUTY_LOSS_NS  = 0.006;
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS  = 160.0;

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

  int unsigned seed;
  prx_regs     regs;
  prx_rng      rng;
  bit          clocks_on       = 1'b0;
  real         offset_a;
  real         offset_b;
  real         offset_p;
  int          switch_commands = 0;
  int          rounds          = 6;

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

  // The simulator resolves 1 ps, so a period of an odd number of ps is
  // split into a high phase rounded down and a low phase rounded up. The
  // period stays exact and no phase is longer than the real clock's.
  real high_a_ns;

  initial begin
    wait (clocks_on);
    high_a_ns = $floor(period_a_ns * 500.0 + 1.0e-6) / 1000.0;
    #(offset_a * 1ns);
    forever begin
      clk_a = 1'b1;
      #(high_a_ns * 1ns);
      clk_a = 1'b0;
      #((period_a_ns - high_a_ns) * 1ns);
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

  initial begin
    #(WATCHDOG_NS * 1ns);
    $error("watchdog at %0t", $time);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Core clock phases
  // ---------------------------------------------------------------------------

  // The mux output must keep half a clk_a period less 6 ps of duty-cycle
  // distortion, rounded up to whole ps (3.750 ns at 7.512 ns, 3.385 ns at
  // 6.781 ns). At core_clk_out the clock tree's own distortion adds to it,
  // so a netlist run with delays sets +port_min_phase_ns to the stated
  // port figure, or to 0 to only print the port's phases.
  real  min_phase_ns;
  real  port_min_phase_ns;
  bit   phase_on = 1'b0;
  logic mux_clk;

  prx_switch_probe probe (
    .mux_clk (mux_clk)
  );

  class phase_meter;
    string name;
    real   limit_ns;
    real   edge_ns       = 0.0;
    real   shortest_high = 1.0e9;
    real   shortest_low  = 1.0e9;
    int    phases        = 0;
    int    short_phases  = 0;

    function new(string name, real limit_ns);
      this.name     = name;
      this.limit_ns = limit_ns;
    endfunction

    function void change(logic level, real at_ns, bit judged);
      real width;
      width = at_ns - edge_ns;
      if (judged && (level === 1'b0 || level === 1'b1)) begin
        phases++;
        if (level === 1'b0 && width < shortest_high)
          shortest_high = width;
        if (level === 1'b1 && width < shortest_low)
          shortest_low = width;
        // Only the first few are reported here, so that the error limit
        // leaves room for other errors, and the rest are counted at the end
        if (width < limit_ns - 0.0005) begin
          short_phases++;
          if (short_phases <= 5)
            report_error($sformatf("%s %s phase of %.3f ns", name, level ? "low" : "high", width));
        end
      end
      edge_ns = at_ns;
    endfunction
  endclass

  phase_meter mux_phases;
  phase_meter port_phases;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_a_ns))
      period_a_ns = 7.512;
    min_phase_ns = $ceil((period_a_ns / 2.0 - DUTY_LOSS_NS) * 1000.0 - 1.0e-6) / 1000.0;
    if (!$value$plusargs("port_min_phase_ns=%f", port_min_phase_ns))
      port_min_phase_ns = min_phase_ns;
    $display("clk_a period %.3f ns, mux output phases at least %.3f ns", period_a_ns, min_phase_ns);
    mux_phases  = new("mux output", min_phase_ns);
    port_phases = new("core_clk_out", port_min_phase_ns);
  end

  always @(mux_clk) begin
    if (mux_phases != null)
      mux_phases.change(mux_clk, now_ns(), phase_on);
  end

  always @(core_clk_out) begin
    if (port_phases != null)
      port_phases.change(core_clk_out, now_ns(), phase_on);
  end

  // ---------------------------------------------------------------------------
  // Event log
  // ---------------------------------------------------------------------------

  // The run script places each timing-check violation against these lines
  always @(core_rst_n)
    $display("event %.3f ns: core_rst_n %b", now_ns(), core_rst_n);

  always @(presetn)
    $display("event %.3f ns: presetn %b", now_ns(), presetn);

  // ---------------------------------------------------------------------------
  // Utility tasks
  // ---------------------------------------------------------------------------

  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(negedge core_clk_out);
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
    report_error("STATUS.CORE_RESET stays 1");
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

  task automatic expect_protocol(int protocol);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[ST_PROTOCOL] == protocol[0])
        return;
    end
    report_error($sformatf("STATUS.PROTOCOL stays %b", !protocol[0]));
  endtask

  task automatic load_regs();
    apb.write(REG_CONFIG, regs.config_word());
    apb.write(REG_FRAME, regs.frame_word());
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 4; i++)
        apb.write((p == 0 ? REG_NCO_A : REG_NCO_B) + 12'(4 * i), {8'd0, regs.nco[p][i]});
    for (int p = 0; p < 2; p++)
      for (int t = 1; t < 16; t++)
        apb.write((p == 0 ? REG_DELAY_A : REG_DELAY_B) + 12'(4 * t), {24'd0, regs.delay[p][t]});
  endtask

  task automatic start_frame();
    core.expect_start(regs.cfg());
    apb.write(REG_CTRL, CMD_START);
    wait_cmd_idle();
    while (core.state != SEGMENT)
      @(negedge core_clk_out);
  endtask

  task automatic wait_sample(int m, int s);
    while (!(core.state == SEGMENT && core.kind == SAMPLE && core.cur_symbol == m && core.cur_sample == s))
      @(negedge core_clk_out);
  endtask

  task automatic wait_drained();
    real limit;
    limit = now_ns() + 300000.0;
    while (!core.drained() && now_ns() < limit)
      wait_ns(100.0);
    if (!core.drained())
      report_error("frame did not finish");
  endtask

  // A switch early in symbol m or after the strobe of its last sample
  task automatic switch_at(int m, bit late);
    if (late) begin
      wait_sample(m, int'(regs.samples) - 1);
      wait_core(rng.range(20, 120));
    end else begin
      wait_sample(m, rng.range(0, 2));
      wait_core(rng.range(1, 100));
    end
    $display("event %.3f ns: switch command", now_ns());
    apb.write(REG_CTRL, CMD_SWITCH);
    core.plan_switch(m, late);
    switch_commands++;
    wait_cmd_idle();
  endtask

  task automatic core_reset_now();
    wait_ns(rng.uniform() * 20.0);
    core_rst_n = 1'b0;
    wait_ns(CORE_RESET_NS + rng.uniform() * 100.0);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Rounds
  // ---------------------------------------------------------------------------

  task automatic run_round(int round);
    int  symbol;
    int  action;
    int  segments;

    start_frame();
    symbol = 1;
    for (int j = 0; j < 3; j++) begin
      switch_at(symbol, rng.chance(0.4));
      segments = core.segments;
      action   = rng.range(0, 5);

      // reset in the middle of the switch
      if (action == 0 && round != 0) begin
        while (core.state != GAP)
          @(negedge core_clk_out);
        wait_core(250 + rng.range(0, 8));
        wait_ns(rng.uniform() * 100.0);
        core_reset_now();
        expect_protocol(0);
        return;
      end

      // APB reset while the frame runs on
      if (action == 1) begin
        wait_ns(rng.uniform() * 3000.0);
        presetn = 1'b0;
        wait_ns(APB_RESET_NS + rng.uniform() * 60.0);
        presetn = 1'b1;
      end

      while (core.segments == segments || core.kind == PRIME)
        @(negedge core_clk_out);
      symbol = core.cur_symbol + rng.range(0, 1);
      if (core.cur_sample > 2)
        symbol++;
    end

    // stop, sometimes with a core reset in mid-stream instead
    if (rng.chance(0.3)) begin
      wait_sample(symbol, 2);
      wait_ns(rng.uniform() * 2000.0);
      core_reset_now();
      expect_protocol(0);
      return;
    end
    wait_sample(symbol, 0);
    apb.write(REG_CTRL, CMD_STOP);
    core.plan_stop(symbol);
    wait_cmd_idle();
    wait_drained();
  endtask

  // Idle switches at random phases, then a reset that returns to A
  task automatic idle_switches();
    for (int i = 0; i < 3; i++) begin
      wait_ns(rng.uniform() * 500.0);
      $display("event %.3f ns: switch command", now_ns());
      apb.write(REG_CTRL, CMD_SWITCH);
      core.idle_switch();
      wait_cmd_idle();
      expect_protocol(core.protocol);
    end
    core_reset_now();
    expect_protocol(0);
  endtask

  initial begin
    #1ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("rounds=%d", rounds));
    regs = new();
    rng  = new(seed ^ 32'h5717_C400);
    core.seed(seed);
    core.period_ns[0] = period_a_ns;
    core.period_ns[1] = period_b_ns;
    offset_a = rng.uniform() * period_a_ns;
    offset_b = rng.uniform() * period_b_ns;
    offset_p = rng.uniform() * period_p_ns;
    clocks_on = 1'b1;

    // power up, checks armed once the resets have acted
    fork
      begin
        #(50ns);
        core.armed = 1'b1;
      end
      begin
        #(APB_RESET_NS * 1ns);
        presetn = 1'b1;
      end
      begin
        #(CORE_RESET_NS * 1ns);
        core_rst_n = 1'b1;
      end
    join
    wait_ns(100.0);
    phase_on = 1'b1;
    wait_core_ready();

    regs.mu       = 4'd1;
    regs.cm_gain  = 3'd3;
    regs.samples  = 8'd8;
    regs.symbols  = 8'd0;
    regs.train    = 8'd2;
    for (int i = 0; i < 4; i++) begin
      regs.nco[0][i] = 24'((i + 1) << 21);
      regs.nco[1][i] = 24'((i + 1) << 21) + 24'(1000 * i);
    end
    core.scene.white = 300.0;
    core.scene.hum   = 150.0;
    core.scene.spread_gains(0.15);
    core.scene.tones_from(regs);
    core.scene.pen_amp[33][1] = 200.0;
    core.scene.pen_amp[97][2] = 150.0;
    core.set_ready(READY_RANDOM, 0.85);

    for (int round = 0; round < rounds; round++) begin
      load_regs();
      run_round(round);
      if (round % 2 == 1)
        idle_switches();
    end
    wait_drained();
    wait_ns(1000.0);

    $display("%0d segments, %0d switches, %0d strobes, %0d samples, %0d dropped at commands, %0d at resets",
             core.segments, core.switches, core.strobes, core.captures, core.discarded, core.reset_lost);
    $display("%0d symbols, %0d core resets, %0d core phases, shortest %.3f ns high, %.3f ns low",
             core.symbols_received, core.core_resets, mux_phases.phases, mux_phases.shortest_high,
             mux_phases.shortest_low);
    $display("core_clk_out: %0d phases, shortest %.3f ns high, %.3f ns low",
             port_phases.phases, port_phases.shortest_high, port_phases.shortest_low);
    if (mux_phases.short_phases != 0)
      $display("%0d mux output phases under %.3f ns", mux_phases.short_phases, min_phase_ns);
    if (mux_phases.short_phases > 5)
      error_count += mux_phases.short_phases - 5;
    if (port_phases.short_phases > 5)
      error_count += port_phases.short_phases - 5;
    if (core.strobes - core.captures != core.discarded + core.reset_lost)
      report_error("strobes and samples disagree");
    if (core.discarded > switch_commands)
      report_error("more than one conversion lost per switch");
    if (core.switches < rounds)
      report_error("too few switches");
    if (error_count == 0)
      $display("SWITCH PASS");
    else
      $error("SWITCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
