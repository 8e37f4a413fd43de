// -----------------------------------------------------------------------------
// prx_fourstate_tb.sv  Known outputs after power-up from X
// -----------------------------------------------------------------------------

module prx_fourstate_tb;

  import prx_tb_pkg::*;

  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS  = 160.0;
  localparam real WATCHDOG_NS   = 200000.0;
  localparam real START_LIMIT   = 2000.0;
  localparam int  SYMBOL_WORDS  = 1024;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  real period_a_ns = 7.512;
  real period_b_ns = 10.416;
  real period_p_ns = 40.0;

  logic          clk_a      = 1'b0;
  logic          clk_b      = 1'b0;
  logic          pclk       = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          presetn    = 1'b0;
  logic [1547:0] afe_data   = '0;
  logic          res_ready  = 1'b1;
  logic          line_sync  = 1'b0;
  logic [7:0]    scan_out;
  logic          core_clk_out;
  logic          afe_convert;
  logic [31:0]   res_data;
  logic          res_valid;
  logic          res_last;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;

  int unsigned seed;
  prx_rng      rng;
  real         offset_a;
  real         offset_b;
  real         offset_p;
  bit          clocks_on = 1'b0;

  prx_top dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .pclk         (pclk),
    .scan_clk     (1'b0),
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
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

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // An odd period in ps keeps its length, with the high phase rounded down
  // to the simulator's 1 ps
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
  // Unknown-value checks
  // ---------------------------------------------------------------------------

  bit  apb_armed    = 1'b0;
  bit  core_armed   = 1'b0;
  bit  clock_armed  = 1'b0;
  int  unknown_seen = 0;

  function automatic void unknown(string what, string value);
    unknown_seen++;
    if (unknown_seen <= 10)
      report_error($sformatf("%s is %s", what, value));
  endfunction

  // Every nanosecond, so that a transient unknown inside one time step of a
  // zero-delay netlist is not taken for a fault
  initial begin
    forever begin
      #1ns;
      if (apb_armed) begin
        if ($isunknown(pready))
          unknown("pready", $sformatf("%b", pready));
        if ($isunknown(pslverr))
          unknown("pslverr", $sformatf("%b", pslverr));
        if ($isunknown(irq))
          unknown("irq", $sformatf("%b", irq));
      end
      if (core_armed) begin
        if ($isunknown(afe_convert))
          unknown("afe_convert", $sformatf("%b", afe_convert));
        if ($isunknown(res_valid))
          unknown("res_valid", $sformatf("%b", res_valid));
        if ($isunknown(res_last))
          unknown("res_last", $sformatf("%b", res_last));
        if ($isunknown(scan_out))
          unknown("scan_out", $sformatf("%b", scan_out));
      end
      if (clock_armed && $isunknown(core_clk_out))
        unknown("core_clk_out", $sformatf("%b", core_clk_out));
    end
  end

  // Read data of every completed read
  always @(negedge pclk) begin
    if (apb_armed && psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata))
      unknown($sformatf("prdata of 0x%03h", paddr), $sformatf("%h", prdata));
  end

  // ---------------------------------------------------------------------------
  // Core ports, half a cycle after each edge
  // ---------------------------------------------------------------------------

  int strobes = 0;
  int words   = 0;
  int lasts   = 0;

  always @(negedge core_clk_out) begin
    if (core_armed) begin
      if (afe_convert === 1'b1) begin
        strobes++;
        for (int e = 0; e < 129; e++)
          afe_data[12 * e +: 12] = 12'(rng.range(0, 4095));
      end
      if (res_valid === 1'b1 && res_ready) begin
        words++;
        if ($isunknown(res_data))
          unknown($sformatf("res_data of word %0d", words - 1), $sformatf("%h", res_data));
        if (res_last === 1'b1)
          lasts++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    for (int i = 0; i < 1000; i++) begin
      apb.read(REG_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    report_error($sformatf("STATUS.%s stays %b", what, !value));
  endtask

  initial begin
    real released;

    #1ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_a_ns))
      period_a_ns = 7.512;
    $display("clk_a period %.3f ns", period_a_ns);
    rng      = new(seed ^ 32'h4F57_A7E0);
    offset_a = rng.uniform() * period_a_ns;
    offset_b = rng.uniform() * period_b_ns;
    offset_p = rng.uniform() * period_p_ns;
    for (int e = 0; e < 129; e++)
      afe_data[12 * e +: 12] = 12'(rng.range(0, 4095));
    clocks_on = 1'b1;

    // both resets at their minimum lengths from time zero
    fork
      begin
        #(APB_RESET_NS * 1ns);
        presetn   = 1'b1;
        apb_armed = 1'b1;
      end
      begin
        #(CORE_RESET_NS * 1ns);
        core_rst_n = 1'b1;
        core_armed = 1'b1;
      end
    join
    released = now_ns();

    // core runs once the mux has started on clk_a
    fork
      begin
        @(posedge core_clk_out);
        clock_armed = 1'b1;
      end
      begin
        #(START_LIMIT * 1ns);
      end
    join_any
    disable fork;
    if (!clock_armed)
      report_error($sformatf("core_clk_out has no rising edge %.0f ns after reset", START_LIMIT));
    else
      $display("core starts %.1f ns after core_rst_n rises", now_ns() - released);

    wait_status(ST_CORE_RESET, 1'b0, "CORE_RESET");

    // one symbol of 8 samples, then the flush dump
    apb.write(REG_FRAME, 32'h00FF_0108);
    for (int i = 0; i < 4; i++)
      apb.write(REG_NCO_A + 12'(4 * i), 32'((i + 1) << 20));
    apb.write(REG_CTRL, CMD_START);
    wait_status(ST_RUNNING, 1'b1, "RUNNING");
    fork
      wait (strobes > 0);
      #(START_LIMIT * 1ns);
    join_any
    disable fork;
    if (strobes == 0)
      report_error("no afe_convert strobe after START");
    wait_status(ST_RUNNING, 1'b0, "RUNNING");

    $display("%0d strobes, %0d result words, %0d with res_last, %0d unknown values",
             strobes, words, lasts, unknown_seen);
    if (words != SYMBOL_WORDS || lasts != 1)
      report_error($sformatf("%0d words and %0d lasts, expected one symbol of %0d", words, lasts, SYMBOL_WORDS));
    if (error_count == 0)
      $display("FOURSTATE PASS");
    else
      $error("FOURSTATE FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
