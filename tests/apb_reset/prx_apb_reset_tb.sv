// -----------------------------------------------------------------------------
// prx_apb_reset_tb.sv  First APB transfer after presetn
// -----------------------------------------------------------------------------

module prx_apb_reset_tb;

  localparam real PERIOD_A_NS   = 7.512;
  localparam real PERIOD_B_NS   = 10.416;
  localparam real PERIOD_P_NS   = 40.0;
  localparam real CORE_RESET_NS = 300.0;
  localparam real ASSERT_NS     = 23.0;
  localparam real DRIVE_NS      = 1.0;
  localparam real BUDGET_NS     = 20.0;
  localparam int  APB_RESET     = 5;
  localparam int  WAIT_LIMIT    = 16;
  localparam int  BUSY_LIMIT    = 20;
  localparam real WATCHDOG_NS   = 4.0e6;

  // Release phases in ns after a rising pclk edge at the port. The setup
  // phase is driven DRIVE_NS after the release and must meet the input
  // budget of the edge that takes it, so a release up to 19 ns is followed
  // by a setup phase on the first edge and a later one on the second.
  // On release 2.0's layout a release from 0.51 to 0.54 ns at slow, or from
  // 0.23 to 0.25 ns at fast, meets the recovery check of the synchronizer's
  // second stage. The phases keep clear of both, because that check fails
  // the run although the stage's data input is low then.
  localparam int  PHASES            = 13;
  localparam real PHASE_NS [PHASES] = '{0.1, 0.4, 0.7, 0.8, 2.0, 5.0, 10.0, 15.0, 19.0, 25.0, 32.0, 39.5, 39.9};

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CONFIG     = 12'h010;
  localparam logic [11:0] REG_FRAME      = 12'h014;
  localparam logic [11:0] REG_NCO_A      = 12'h040;
  localparam logic [11:0] REG_NCO_B      = 12'h050;
  localparam logic [11:0] REG_DELAY_A    = 12'h080;
  localparam logic [11:0] REG_DELAY_B    = 12'h0C0;

  localparam int          TONES       = 4;
  localparam int          TAPS        = 16;
  localparam int          CMD_BUSY    = 2;
  localparam int          CORE_RESET  = 3;
  localparam logic [31:0] CMD_STOP    = 32'h0000_0002;
  localparam logic [31:0] REFUSED     = 32'h0000_0002;
  localparam logic [31:0] FRAME_RESET = 32'h00FF_0408;

  // SAMPLES of 4 is below the minimum of 8, refused in every state
  localparam logic [31:0] FRAME_SHORT = 32'h00FF_0404;

  // Writable registers with the value each reads after its reset, the value
  // written and read back, and the refused value where the field rules
  // refuse one without a START in flight
  typedef struct {
    string       name;
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] written;
    logic [31:0] readback;
    bit          refusable;
    logic [31:0] refused;
  } register_t;

  register_t registers[$];

  function automatic void add(string name, logic [11:0] addr, logic [31:0] reset, logic [31:0] written,
                              logic [31:0] readback, bit refusable = 1'b0, logic [31:0] refused = '0);
    registers.push_back('{name, addr, reset, written, readback, refusable, refused});
  endfunction

  // The values but FRAME's set the unused bits, which must read 0. CTRL
  // takes STOP, which idle core acknowledges without effect, and a pair of
  // commands, refused in every state. Writing ones to IRQ_STATUS clears it.
  function automatic void fill_registers();
    add("FRAME", REG_FRAME, FRAME_RESET, 32'h0010_0820, 32'h0010_0820, 1'b1, FRAME_SHORT);
    add("CONFIG", REG_CONFIG, 32'h0000_4420, 32'h5A00_BBDF, 32'h0000_B3D1);
    add("IRQ_ENABLE", REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, 32'h0000_0003);
    add("IRQ_STATUS", REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, 32'd0);
    for (int i = 0; i < TONES; i++) begin
      add($sformatf("NCO_A[%0d]", i), REG_NCO_A + 12'(4 * i), 32'd0, 32'hA56B_2C40 + i, 32'h006B_2C40 + i);
      add($sformatf("NCO_B[%0d]", i), REG_NCO_B + 12'(4 * i), 32'd0, 32'h5A93_D1B0 + i, 32'h0093_D1B0 + i);
    end
    for (int t = 1; t < TAPS; t++) begin
      add($sformatf("DELAY_A[%0d]", t), REG_DELAY_A + 12'(4 * t), 32'(8 * t), 32'hFFFF_FF00 | 32'(8 * t + 3),
          32'(8 * t + 3), 1'b1, 32'hFFFF_FF00);
      add($sformatf("DELAY_B[%0d]", t), REG_DELAY_B + 12'(4 * t), 32'(8 * t), 32'hFFFF_FF00 | 32'(8 * t + 5),
          32'(8 * t + 5), 1'b1, 32'hFFFF_FF00);
    end
    add("CTRL", REG_CTRL, 32'd0, CMD_STOP, 32'd0, 1'b1, 32'h0000_0003);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  logic          clk_a      = 1'b0;
  logic          clk_b      = 1'b0;
  logic          pclk       = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          presetn    = 1'b0;
  logic [11:0]   paddr      = '0;
  logic          psel       = 1'b0;
  logic          penable    = 1'b0;
  logic          pwrite     = 1'b0;
  logic [31:0]   pwdata     = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          core_clk_out;
  logic          afe_convert;
  logic [31:0]   res_data;
  logic          res_valid;
  logic          res_last;
  logic [7:0]    scan_out;

  prx_top dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .pclk         (pclk),
    .scan_clk     (1'b0),
    .core_clk_out (core_clk_out),
    .core_rst_n   (core_rst_n),
    .presetn      (presetn),
    .afe_data     ('0),
    .afe_convert  (afe_convert),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (1'b1),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .line_sync    (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // First stage of the presetn synchronizer
  logic first_stage;
  logic first_clk;
  logic first_reset_n;

  prx_apb_reset_probe probe (
    .stage   (first_stage),
    .clk     (first_clk),
    .reset_n (first_reset_n)
  );

  initial begin
    #1.3ns;
    forever begin
      clk_a = 1'b1;
      #(PERIOD_A_NS / 2.0 * 1ns);
      clk_a = 1'b0;
      #(PERIOD_A_NS / 2.0 * 1ns);
    end
  end

  initial begin
    #2.9ns;
    forever begin
      clk_b = 1'b1;
      #(PERIOD_B_NS / 2.0 * 1ns);
      clk_b = 1'b0;
      #(PERIOD_B_NS / 2.0 * 1ns);
    end
  end

  initial begin
    #10ns;
    forever begin
      pclk = 1'b1;
      #(PERIOD_P_NS / 2.0 * 1ns);
      pclk = 1'b0;
      #(PERIOD_P_NS / 2.0 * 1ns);
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("APB RESET FAIL: watchdog at %.0f ns", $realtime / 1ns);
    $fatal(1);
  end

  always @(presetn)
    $display("event %.3f ns: presetn %b", $realtime / 1ns, presetn);

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime / 1ns, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  // Edges after the release up to the one that must take the setup phase.
  // None before it may see PSEL, since the transfer starts after the
  // release, and that edge must see the setup phase, or the run tests
  // nothing.
  int setup_edge = 0;
  int edges_seen = 0;

  always @(posedge pclk) begin
    if (setup_edge != 0 && presetn) begin
      edges_seen++;
      if (edges_seen < setup_edge && psel !== 1'b0)
        error($sformatf("edge %0d after presetn rose saw psel %b before the transfer", edges_seen, psel));
      if (edges_seen == setup_edge) begin
        if (!(psel === 1'b1 && penable === 1'b0))
          error($sformatf("edge %0d after presetn rose saw no setup phase", edges_seen));
        setup_edge = 0;
      end
    end
  end

  always @(negedge pclk) begin
    if (!presetn && pready !== 1'b0)
      error($sformatf("pready is %b while presetn is low", pready));
  end

  // The first stage as it stands half a cycle before each edge, which tells
  // whether that edge or an earlier one took the release
  logic stage_before;

  always @(negedge pclk)
    stage_before = first_stage;

  // Times of the release and of the clock edges around it at the first stage
  realtime clock_time   = 0;
  realtime release_time = 0;
  real     after_ns     = 0.0;
  real     before_ns    = 0.0;
  bit      measuring    = 1'b0;

  always @(posedge first_clk) begin
    clock_time = $realtime;
    if (measuring) begin
      before_ns = (clock_time - release_time) / 1ns;
      measuring = 1'b0;
    end
  end

  always @(posedge first_reset_n) begin
    release_time = $realtime;
    after_ns     = (release_time - clock_time) / 1ns;
    measuring    = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------

  task automatic setup(input bit write, input logic [11:0] addr, input logic [31:0] data);
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = addr;
    pwrite  = write;
    pwdata  = write ? data : 32'hDEAD_0000 | 32'(addr);
  endtask

  // From the setup edge to the completion edge. PREADY, PSLVERR and PRDATA
  // are taken half a cycle before each edge, where they have settled.
  task automatic complete(output logic [31:0] rdata, output logic err, output int waits,
                          output logic early);
    logic ready;
    @(posedge pclk);
    early = stage_before;
    #(DRIVE_NS * 1ns);
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(negedge pclk);
      ready = pready;
      if (ready === 1'b1)
        break;
      if (ready !== 1'b0)
        error($sformatf("pready is %b in the access phase at 0x%03h", ready, paddr));
      waits++;
      if (waits > WAIT_LIMIT)
        break;
    end
    rdata = prdata;
    err   = pslverr;
    if (ready !== 1'b1) begin
      error($sformatf("time-out: no pready in %0d wait states at 0x%03h", WAIT_LIMIT, paddr));
      err = 1'bx;
    end
    @(posedge pclk);
    #(DRIVE_NS * 1ns);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic ordinary(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic err);
    int   waits;
    logic early;
    @(posedge pclk);
    #(DRIVE_NS * 1ns);
    setup(write, addr, data);
    complete(rdata, err, waits, early);
    if (waits != 0)
      error($sformatf("%0d wait states in an ordinary transfer at 0x%03h", waits, addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        err;
    ordinary(1'b1, addr, data, unused, err);
    if (err !== 1'b0)
      error($sformatf("write of 0x%08h to 0x%03h ends with pslverr %b", data, addr, err));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic        err;
    ordinary(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b0)
      error($sformatf("read of %s ends with pslverr %b", what, err));
    if (data !== value)
      error($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
  endtask

  task automatic expect_irq(input logic value, input string when);
    @(negedge pclk);
    if (irq !== value)
      error($sformatf("%s: irq is %b, expected %b", when, irq, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic err;
    ordinary(1'b0, REG_STATUS, 32'd0, status, err);
    if (err !== 1'b0)
      error($sformatf("read of STATUS ends with pslverr %b", err));
  endtask

  // ---------------------------------------------------------------------------
  // First transfer
  // ---------------------------------------------------------------------------

  real phase_ns;
  int  first_count;
  int  wait_count [2];

  // presetn falls between edges and is held for APB_RESET cycles. It rises
  // phase_ns after a rising edge, and the setup phase follows DRIVE_NS after
  // the release, or after the next edge where the input budget leaves no
  // time. With +late_setup it waits one edge more, as a master that leaves
  // reset with presetn would, which the setup-phase check must report.
  //
  // One wait state is due where the setup edge takes the release into the
  // first stage, none where an earlier edge did. At the netlist with delays
  // a release shortly after an edge at the port still meets that edge at
  // the first stage, which the clock tree reaches later.
  task automatic first_transfer(input string name, input bit write, input logic [11:0] addr,
                                input logic [31:0] data, input logic expect_err,
                                output logic [31:0] rdata);
    logic err;
    logic early;
    int   waits;
    int   expected;
    int   edge_number;
    bit   late;
    @(posedge pclk);
    #(ASSERT_NS * 1ns);
    presetn = 1'b0;
    repeat (APB_RESET) @(posedge pclk);
    #(phase_ns * 1ns);
    edge_number = (phase_ns + DRIVE_NS <= BUDGET_NS) ? 1 : 2;
    late        = $test$plusargs("late_setup");
    edges_seen  = 0;
    setup_edge  = edge_number;
    presetn     = 1'b1;
    if (edge_number == 2)
      @(posedge pclk);
    if (late)
      @(posedge pclk);
    #(DRIVE_NS * 1ns);
    setup(write, addr, data);
    complete(rdata, err, waits, early);
    expected = (early === 1'b1) ? 0 : 1;
    if (early !== 1'b0 && early !== 1'b1)
      error($sformatf("%s: first stage of the presetn synchronizer is %b before the setup edge", name, early));
    if (write)
      $display("%s: 0x%08h to 0x%03h, pslverr %b after %0d wait states", name, data, addr, err, waits);
    else
      $display("%s: 0x%08h from 0x%03h, pslverr %b after %0d wait states", name, rdata, addr, err, waits);
    if (err !== expect_err)
      error($sformatf("%s: pslverr %b at completion, expected %b", name, err, expect_err));
    if (waits <= WAIT_LIMIT && waits != expected)
      error($sformatf("%s: %0d wait states, expected %0d", name, waits, expected));
    first_count++;
    if (waits < 2)
      wait_count[waits]++;
  endtask

  task automatic accepted_write(input register_t register);
    logic [31:0] data;
    logic [31:0] status;
    string       tag;
    tag = $sformatf("phase %.2f ns, %s", phase_ns, register.name);
    first_transfer({tag, " accepted write"}, 1'b1, register.addr, register.written, 1'b0, data);

    // The command is taken, and idle core acknowledges it. STATUS is read at
    // once, since the handshake takes only a few pclk cycles.
    if (register.addr == REG_CTRL) begin
      read_status(status);
      if (status[CMD_BUSY] !== 1'b1)
        error($sformatf("%s: STATUS reads 0x%08h after the accepted STOP, expected CMD_BUSY set", tag, status));
      for (int i = 0; i < BUSY_LIMIT && status[CMD_BUSY] !== 1'b0; i++)
        read_status(status);
      if (status[CMD_BUSY] !== 1'b0)
        error($sformatf("%s: STATUS.CMD_BUSY stays set after the accepted STOP", tag));
    end

    expect_read(register.addr, register.readback, {tag, " after the accepted write"});
    expect_read(REG_IRQ_STATUS, 32'd0, {tag, " accepted write, then IRQ_STATUS"});
  endtask

  task automatic refused_write(input register_t register);
    logic [31:0] data;
    logic [31:0] status;
    string       tag;
    tag = $sformatf("phase %.2f ns, %s", phase_ns, register.name);
    first_transfer({tag, " refused write"}, 1'b1, register.addr, register.refused, 1'b1, data);
    expect_read(register.addr, register.reset, {tag, " after the refused write"});
    if (register.addr == REG_CTRL) begin
      read_status(status);
      if (status[CMD_BUSY] !== 1'b0)
        error($sformatf("%s: STATUS reads 0x%08h after the refused commands, expected CMD_BUSY clear", tag, status));
    end
    expect_read(REG_IRQ_STATUS, REFUSED, {tag, " refused write, then IRQ_STATUS"});
    expect_irq(1'b0, {tag, " refused write, with IRQ_ENABLE at reset"});
    write(REG_IRQ_ENABLE, REFUSED);
    expect_irq(1'b1, {tag, " refused write, with REFUSED enabled"});
    write(REG_IRQ_STATUS, REFUSED);
    expect_read(REG_IRQ_STATUS, 32'd0, {tag, " refused write, then IRQ_STATUS after its W1C"});
    expect_irq(1'b0, {tag, " refused write, after the W1C of REFUSED"});
  endtask

  task automatic first_read(input register_t register);
    logic [31:0] data;
    string       tag;
    tag = $sformatf("phase %.2f ns, %s", phase_ns, register.name);
    first_transfer({tag, " read"}, 1'b0, register.addr, 32'd0, 1'b0, data);
    if (data !== register.reset)
      error($sformatf("%s read: 0x%08h, expected its reset value 0x%08h", tag, data, register.reset));
    expect_read(REG_IRQ_STATUS, 32'd0, {tag, " read, then IRQ_STATUS"});
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic        err;
    bit          ready;
    real         phases[$];
    real         chosen;
    int          total;

    fill_registers();
    for (int p = 0; p < PHASES; p++)
      phases.push_back(PHASE_NS[p]);
    if ($value$plusargs("phase_ns=%f", chosen)) begin
      if (chosen <= 0.0 || chosen >= PERIOD_P_NS) begin
        $display("APB RESET FAIL: +phase_ns=%g lies outside the pclk period", chosen);
        $fatal(1);
      end
      phases = '{chosen};
    end

    // power-up with both resets, core released first
    #(CORE_RESET_NS * 1ns);
    core_rst_n = 1'b1;
    @(negedge pclk);
    #5ns;
    presetn = 1'b1;
    ready = 1'b0;
    for (int i = 0; i < 20 && !ready; i++) begin
      ordinary(1'b0, REG_STATUS, 32'd0, data, err);
      ready = (data[CORE_RESET] === 1'b0);
    end
    if (!ready)
      error("STATUS.CORE_RESET stays set after core_rst_n rose");

    // the same refused write away from the reset, for comparison
    ordinary(1'b1, REG_FRAME, FRAME_SHORT, data, err);
    $display("ordinary refused write: 0x%08h to 0x%03h, pslverr %b", FRAME_SHORT, REG_FRAME, err);
    if (err !== 1'b1)
      error($sformatf("ordinary refused write: pslverr %b at completion, expected 1", err));
    expect_read(REG_FRAME, FRAME_RESET, "FRAME after the ordinary refused write");
    expect_read(REG_IRQ_STATUS, REFUSED, "IRQ_STATUS after the ordinary refused write");
    write(REG_IRQ_STATUS, REFUSED);
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after its W1C");

    // every register at every phase
    total = 0;
    foreach (phases[p]) begin
      phase_ns      = phases[p];
      first_count   = 0;
      wait_count    = '{0, 0};
      $display("phase %.2f ns: release %.2f ns after a rising pclk edge", phase_ns, phase_ns);
      foreach (registers[r]) begin
        accepted_write(registers[r]);
        if (registers[r].refusable)
          refused_write(registers[r]);
        first_read(registers[r]);
      end
      $display("phase %.2f ns: %0d first transfers on edge %0d after the release, %0d with 0 wait states, %0d with 1, release at the first stage %.3f ns before a clock edge there and %.3f ns after the one before",
               phase_ns, first_count, (phase_ns + DRIVE_NS <= BUDGET_NS) ? 1 : 2, wait_count[0], wait_count[1],
               before_ns, after_ns);
      total += first_count;
    end
    $display("first transfers: %0d at %0d phases over %0d registers", total, phases.size(), registers.size());

    if (errors == 0) begin
      $display("APB RESET PASS");
      $finish;
    end
    $display("APB RESET FAIL with %0d errors", errors);
    $fatal(1);
  end

endmodule
