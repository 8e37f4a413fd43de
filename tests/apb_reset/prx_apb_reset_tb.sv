// -----------------------------------------------------------------------------
// prx_apb_reset_tb.sv  First APB transfer after presetn
// -----------------------------------------------------------------------------

module prx_apb_reset_tb;

  localparam real PERIOD_A_NS   = 7.512;
  localparam real PERIOD_B_NS   = 10.416;
  localparam real PERIOD_P_NS   = 40.0;
  localparam real CORE_RESET_NS = 300.0;
  localparam int  APB_RESET     = 5;
  localparam int  FIRST_WAITS   = 1;
  localparam int  WAIT_LIMIT    = 16;
  localparam real WATCHDOG_NS   = 20000.0;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_FRAME      = 12'h014;

  localparam int          CORE_RESET  = 3;
  localparam logic [31:0] REFUSED     = 32'h0000_0002;
  localparam logic [31:0] FRAME_RESET = 32'h00FF_0408;
  localparam logic [31:0] FRAME_NEW   = 32'h0010_0820;

  // SAMPLES of 4 is below the minimum of 8, refused in every state
  localparam logic [31:0] FRAME_SHORT = 32'h00FF_0404;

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

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR at %.0f ns: %s", $realtime / 1ns, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  // The setup phase must meet exactly the first rising edge after the
  // release, or the run tests nothing
  bit armed    = 1'b0;
  bit released = 1'b0;

  always @(posedge presetn)
    released = armed;

  always @(posedge pclk) begin
    if (released && presetn) begin
      if (!(psel === 1'b1 && penable === 1'b0))
        error("the first pclk edge after presetn rose saw no setup phase");
      armed    = 1'b0;
      released = 1'b0;
    end
  end

  always @(negedge pclk) begin
    if (!presetn && pready !== 1'b0)
      error($sformatf("pready is %b while presetn is low", pready));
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
  task automatic complete(output logic [31:0] rdata, output logic err, output int waits);
    logic ready;
    @(posedge pclk);
    #1ns;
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
    #1ns;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic ordinary(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic err);
    int waits;
    @(posedge pclk);
    #1ns;
    setup(write, addr, data);
    complete(rdata, err, waits);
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
      error($sformatf("irq is %b %s, expected %b", irq, when, value));
  endtask

  // presetn falls between edges, is held for APB_RESET cycles and rises
  // between edges, and the setup phase is driven in the same half cycle.
  // With +late_setup it waits one edge, as a master that leaves reset with
  // presetn would, which the setup-phase check must report.
  task automatic first_transfer(input string name, input bit write, input logic [11:0] addr,
                                input logic [31:0] data, input logic expect_err,
                                output logic [31:0] rdata);
    logic err;
    int   waits;
    bit   late;
    @(negedge pclk);
    #3ns;
    presetn = 1'b0;
    repeat (APB_RESET) @(posedge pclk);
    @(negedge pclk);
    #5ns;
    armed   = 1'b1;
    presetn = 1'b1;
    late    = $test$plusargs("late_setup");
    if (late)
      @(posedge pclk);
    #1ns;
    setup(write, addr, data);
    complete(rdata, err, waits);
    if (write)
      $display("%s: 0x%08h to 0x%03h, pslverr %b after %0d wait states", name, data, addr, err, waits);
    else
      $display("%s: 0x%08h from 0x%03h, pslverr %b after %0d wait states", name, rdata, addr, err, waits);
    if (err !== expect_err)
      error($sformatf("%s: pslverr %b at completion, expected %b", name, err, expect_err));
    if (waits <= WAIT_LIMIT && waits != (late ? 0 : FIRST_WAITS))
      error($sformatf("%s: %0d wait states, expected %0d", name, waits, late ? 0 : FIRST_WAITS));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic        err;
    bit          ready;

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

    // refused write
    first_transfer("refused write", 1'b1, REG_FRAME, FRAME_SHORT, 1'b1, data);
    expect_read(REG_FRAME, FRAME_RESET, "FRAME after the refused write");
    expect_read(REG_IRQ_STATUS, REFUSED, "IRQ_STATUS after the refused write");
    expect_irq(1'b0, "with IRQ_ENABLE at reset");
    write(REG_IRQ_ENABLE, REFUSED);
    expect_irq(1'b1, "with REFUSED enabled");
    write(REG_IRQ_STATUS, REFUSED);
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after its W1C");
    expect_irq(1'b0, "after the W1C of REFUSED");

    // accepted write
    first_transfer("accepted write", 1'b1, REG_FRAME, FRAME_NEW, 1'b0, data);
    expect_read(REG_FRAME, FRAME_NEW, "FRAME after the accepted write");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the accepted write");

    // read, with FRAME returned to its reset value
    first_transfer("read", 1'b0, REG_FRAME, 32'd0, 1'b0, data);
    if (data !== FRAME_RESET)
      error($sformatf("read: FRAME reads 0x%08h, expected its reset value 0x%08h", data, FRAME_RESET));
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the read");

    if (errors == 0) begin
      $display("APB RESET PASS");
      $finish;
    end
    $display("APB RESET FAIL with %0d errors", errors);
    $fatal(1);
  end

endmodule
