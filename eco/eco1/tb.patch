--- a/tb/README.rst
+++ b/tb/README.rst
@@ -23,7 +23,7 @@
 File                   Content
 =====================  ==========================================================
 ``prx_tb_pkg.sv``      register map and image, random source, AFE scenes
-``prx_tb_apb.sv``      APB3 master with checked read and write tasks
+``prx_tb_apb.sv``      APB3 master, checked transfers, image of ``REFUSED``
 ``prx_tb_core.sv``     AFE driver, period tracker, stream checker, line sync
 ``prx_tb.sv``          clocks, resets, the ``prx_top`` instance and the runs
 =====================  ==========================================================
@@ -83,6 +83,7 @@
 ``res_data`` and ``res_last`` change at a core edge, or in reset 7.5 ns after it  6.2
 ``PREADY`` low while ``presetn`` is low                                           6.2
 no APB wait state outside ``presetn``                                             interface 3
+``irq`` as ``IRQ_STATUS & IRQ_ENABLE`` wherever the image decides it              interface 3.2
 ================================================================================  =============
 
 The two clock checks read the input clocks on the edge of ``core_clk_out``.
@@ -101,12 +102,23 @@
 were counted, how many of those saw one core edge, how many were left out and
 how many cleared a nonzero ``res_data``.
 
+The APB master keeps an image of ``IRQ_STATUS.REFUSED``. A write that the
+test expects to be refused sets it, an accepted write to ``IRQ_STATUS`` with
+bit 1 set clears it, and ``presetn`` clears it. ``irq`` is compared with the
+image and ``IRQ_ENABLE`` at each falling pclk edge, once both have held for
+three falling edges. It must be 1 while ``REFUSED`` and its enable are set,
+and 0 while neither that pair nor the ``OVERRUN`` enable is set. ``OVERRUN``
+itself is set by core at times the bench does not follow, so ``irq`` is not
+judged while its enable is set and ``REFUSED`` does not decide it.
+
 2 Runs
 ======
 
 The runs are listed in ``runs.txt``, one set of plusargs a line. The
 following table gives what each run checks and where the requirement comes
-from. DR-n are findings of the design review.
+from. DR-n are findings of the design review. ``+test=refused`` and
+``+test=tapload`` run the steps that ``commands`` and ``linelock`` add for
+ECO 1 on their own, and are not listed in ``runs.txt``.
 
 ================  ==============================================================  ======================
 Run               Checks                                                          Reference
@@ -136,16 +148,19 @@
 ``frame``         4 symbols of 8 samples, nothing before the first dump, every    2.6, 3.2, DR-1, DR-3
                   symbol once, then 11-sample symbols at full scale with NCO
                   increments that read every entry of the sine table
-``linelock``      line sync every 3.70 samples with jitter, ``TAP_DELAY`` and     2.3, 2.8, DR-4
-                  ``LINE_PERIOD`` against the model, L converted by an in-frame
-                  and an idle switch, a frame that starts from the kept L
+``linelock``      line sync every 3.70 samples with jitter, ``TAP_DELAY`` and     2.3, 2.8, DR-4,
+                  ``LINE_PERIOD`` against the model, L converted by an in-frame   interface 3
+                  and an idle switch, eight more in-frame switches with
+                  ``TAP_DELAY`` read over each delay load (section 2.2), a
+                  frame that starts from the kept L
 ``dc_pen``        common DC offset with display noise, TRAIN = 2 with a silent    2.2, 2.4, DR-5
                   pen in training, residual noise and pen amplitude, then the
                   pen alone without noise
-``commands``      configuration then START back to back, writes refused while     3.3, interface 3.1,
-                  a START is in flight, commands refused while ``CMD_BUSY``,      interface 4, DR-7
-                  START while running, STOP early and late, STOP and SWITCH at
-                  one symbol end in both orders, SWITCH and STOP while idle
+``commands``      configuration then START back to back, writes refused while     3.3, interface 3,
+                  a START is in flight, commands refused while ``CMD_BUSY``,      interface 3.1,
+                  START while running, STOP early and late, STOP and SWITCH at    interface 4, DR-7,
+                  one symbol end in both orders, SWITCH and STOP while idle,      ECO 1
+                  then ``REFUSED`` after a new power-up (section 2.1)
 ``random``        minimum resets at time zero, then a short frame                 6.1, 6.2
 ``long``          a line-locked frame of about 290 samples on register delays     2.3, 2.8
                   up to 255, so that j saturates and the longest taps read
@@ -161,6 +176,89 @@
 In the noise-free frame every channel must be exactly 0 in the silent
 symbols.
 
+2.1 Refused writes
+------------------
+
+``IRQ_STATUS[1]`` (``REFUSED``) is set by every access that ends with
+``PSLVERR`` and cleared by W1C, and ``IRQ_ENABLE[1]`` lets it drive ``irq``.
+Once its own steps have passed, the ``commands`` run powers up again and
+checks ``REFUSED`` in the steps of the following table, with ``res_ready``
+held high. Before each refusal of the field rules ``REFUSED`` is cleared, so
+that every case is seen to set it, and ``IRQ_ENABLE[1]`` is set, so that
+``irq`` follows.
+
+==================  ==============================================================
+Step                Checks
+==================  ==============================================================
+field rules         19 refusals: ``CTRL`` with two or three commands, STOP and
+                    SWITCH while ``CMD_BUSY``, each command while ``CORE_RESET``,
+                    ``SAMPLES`` of 7 and 0, a delay of 0 in ``DELAY_A`` and in
+                    ``DELAY_B``, and each kind of configuration register while a
+                    START is in flight
+accepted accesses   writes to every kind of register, ``IRQ_ENABLE`` while a START
+                    is in flight, ``DELAY_A[0]`` and ``DELAY_B[0]``, an unlisted
+                    address and the read-only registers, then a read of every
+                    address from 0x000 to 0x13C, leave ``REFUSED`` clear
+W1C                 writing 0, bit 0 or bits 31 to 2 leaves ``REFUSED`` set, as does
+                    a read with ``pwdata`` all ones, and bit 1 clears it
+back to back        refusal then W1C, W1C then refusal, refusal then read
+``irq``             each bit alone and both, under no enable, either enable and
+                    both, with W1C of either bit leaving the other
+``presetn``         clears both bits and both enables, ``irq`` low before release
+first access        a refusal as the first access after ``presetn``, released
+                    5 ns after a pclk edge and 3 ns before one
+==================  ==============================================================
+
+A W1C write and a new refusal cannot meet in one cycle at the ports. A
+refusal ends a write to a register other than ``IRQ_STATUS``, whose writes
+are never refused, and each transfer takes two pclk cycles, so the two end on
+edges at least two cycles apart. The steps cover the nearest sequences, a
+refusal followed at once by a W1C and a W1C followed at once by a refusal.
+The priority of the set over the clear is therefore not checked, and a
+mutant that lets the clear win survives. So does one that sets ``REFUSED``
+on ``PSLVERR`` without the access phase, because ``PSLVERR`` is high only in
+the access phase.
+
+2.2 Delay loads
+---------------
+
+A line-locked delay load runs steps 0 to 15 in the line unit. The taps shift
+at steps 1 to 15 and each new delay enters at tap 15, so after step s tap t
+holds the old delay of tap t + s, or the new delay of tap t + s - 15 where
+that sum exceeds 15. ``TAP_DELAY`` is read from the status snapshot, which
+is also taken during a load. After its first switch the ``linelock`` run
+writes eight more in-frame SWITCH commands, one early in each segment's first
+symbol, and reads ``TAP_DELAY`` back to back from each command to 1 us after
+the next prime. Every value read must be a delay that its tap holds at some
+step of that load, and the delays are compared with the model after the last
+load. The number of loads is even, so the frame goes on in protocol B as
+before.
+
+Taps that also shift at step 0 end the load with the same delays, but hold a
+delay of 1 at tap 15 - k after step k. This is the top's control mutant 95
+(``tap_shift`` without its step term in ``prx_line_sync.sv``), which the other
+runs do not kill (run record 16). The APB side copies a snapshot every three
+pclk cycles, so back-to-back reads see every other snapshot twice. The step
+that a read shows therefore picks the tap of the next read, the one where the
+1 would be in that snapshot, and the taps are read in turn where a read shows
+no step. Reads of the taps in turn alone, as in run record 16, found the 1
+in 48 of 780 loads.
+
+The ``linelock`` run was repeated on copies of the ECO 1 RTL, unchanged and
+with mutant 95, with the results in the following table.
+
+=========  ========  ==========================  ====================================
+RTL        Seeds     Result                      Loads that show a delay of 1
+=========  ========  ==========================  ====================================
+ECO 1      1 to 40   BENCH PASS with every seed  none
+mutant 95  1 to 40   BENCH FAIL with every seed  217 of 320, from 1 to 8 of 8 a seed
+=========  ========  ==========================  ====================================
+
+Seed 8, which ``runs.txt`` gives ``linelock``, shows the 1 in all 8 loads.
+Misses come in runs of loads, since the phase of the reads against the
+snapshots moves little from one load to the next. Seed 40 shows the 1 only
+in its last load, so a run of fewer loads could miss the mutant.
+
 3 Figures
 =========
 
@@ -194,7 +292,14 @@
 The following cases are not checked or are avoided on purpose.
 
 - A W1C write and a new overrun in the same cycle, the saturation of
-  ``OVERRUN_COUNT`` and the line count limit of 4,095 are not reached.
+  ``OVERRUN_COUNT`` and the line count limit of 4,095 are not reached. A W1C
+  write and a new refusal in one cycle cannot occur (section 2.1).
+- A transfer whose setup phase is taken by the first rising pclk edge after
+  ``presetn`` is released is avoided. The APB reset synchronizer has not
+  released then, so ``PREADY`` is low for one cycle, and the RTL accepts a
+  write that the field rules refuse (``FRAME`` with ``SAMPLES`` of 7 was
+  written without ``PSLVERR``). Every first access of the bench raises
+  ``psel`` just after the first rising edge that follows the release.
 - L is compared when first valid and after conversions, not after a
   replacement 16 lines later.
 - Line edges near a period boundary, in flush periods and during a switch
@@ -208,6 +313,9 @@
 - The value of ``res_data`` while ``res_valid`` is low, ``prdata`` outside a
   read and the scan ports are not checked, and ``scan_clk`` never runs.
 - ``TAP_DELAY`` before the first frame is checked for tap 0 only.
+- During a delay load a ``TAP_DELAY`` read is checked against every delay
+  that its tap holds in the load, since the bench cannot tell the step at
+  which the snapshot was taken.
 - Most core resets find ``res_data`` already at 0. In ``resets`` 3 of 40
   clear a nonzero word, so the quiet time before a clear is seen on few
   resets.
@@ -356,5 +464,7 @@
      tb/prx_tb_pkg.sv tb/prx_tb_apb.sv tb/prx_tb_core.sv tb/prx_tb.sv
 
 where ``CELLS`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref``. Each test runs in its
-own process, which keeps the build under a minute. A run takes under 2.5 s
-on the RTL and all twelve about 10 s.
+own process, which keeps the build under a minute. On the ECO 1 copy a run
+takes at most about 4.5 s on the RTL and all twelve about 20 s. There the
+runs are started by ``make eco1-bench`` in the simulator and by ``make
+eco1-bench-verilator`` in Verilator.
--- a/tb/prx_tb.sv
+++ b/tb/prx_tb.sv
@@ -12,6 +12,7 @@
   localparam real APB_RESET_NS   = 160.0;
   localparam real NEAR_EDGE_NS   = 0.05;
   localparam real CLEAR_QUIET_NS = 7.5;
+  localparam int  TAP_LOADS      = 8;
 
   // ---------------------------------------------------------------------------
   // Clocks and ports
@@ -180,6 +181,38 @@
       report_error("PREADY high while presetn is low");
   end
 
+  // irq follows the image of IRQ_ENABLE and REFUSED. OVERRUN is set by core
+  // at times the bench does not follow, so irq is known low only while its
+  // enable is clear. The image must have held for three falling pclk edges,
+  // which gives the port two rising edges to follow a change.
+  logic [1:0] irq_expect [3] = '{2'b00, 2'b00, 2'b00};
+  bit         irq_wrong      = 1'b0;
+
+  // Known and value of irq
+  function automatic logic [1:0] irq_image();
+    if (regs == null || presetn !== 1'b1)
+      return 2'b00;
+    if (apb.refused && regs.irq_enable[IRQ_REFUSED])
+      return 2'b11;
+    if (!regs.irq_enable[IRQ_OVERRUN])
+      return 2'b10;
+    return 2'b00;
+  endfunction
+
+  always @(negedge pclk) begin
+    logic [1:0] latest;
+    latest     = irq_image();
+    irq_expect = '{latest, irq_expect[0], irq_expect[1]};
+    if (armed && irq_expect[0][1] && irq_expect[1] == irq_expect[0] && irq_expect[2] == irq_expect[0]
+        && irq !== irq_expect[0][0]) begin
+      if (!irq_wrong)
+        report_error($sformatf("irq %b with IRQ_ENABLE 0x%0h and REFUSED %b", irq, regs.irq_enable,
+                               apb.refused));
+      irq_wrong = 1'b1;
+    end else
+      irq_wrong = 1'b0;
+  end
+
   always @(posedge res_valid) begin
     if (armed && first_valid_ns < 0.0)
       first_valid_ns = now_ns();
@@ -343,6 +376,18 @@
     report_error($sformatf("OVERRUN_COUNT reads %0d, expected %0d", data[15:0], count));
   endtask
 
+  // OVERRUN as given, REFUSED from the image
+  task automatic expect_irq_status(bit overrun, string what);
+    apb.expect_read(REG_IRQ_STATUS, {30'd0, apb.refused, overrun}, 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic expect_irq(bit value, string what);
+    wait_pclk(2);
+    @(negedge pclk);
+    if (irq !== value)
+      report_error($sformatf("irq %b %s, expected %b", irq, what, value));
+  endtask
+
   task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit chain = 1'b0);
     apb.write(addr, data, 1'b0, chain);
     regs.store(addr, data);
@@ -352,7 +397,7 @@
   task automatic load_regs(bit chain_last = 1'b0);
     reg_write(REG_CONFIG, regs.config_word(), 1'b1);
     reg_write(REG_FRAME, regs.frame_word(), 1'b1);
-    reg_write(REG_IRQ_ENABLE, {31'd0, regs.irq_enable}, 1'b1);
+    reg_write(REG_IRQ_ENABLE, {30'd0, regs.irq_enable}, 1'b1);
     for (int p = 0; p < 2; p++)
       for (int i = 0; i < 4; i++)
         reg_write((p == 0 ? REG_NCO_A : REG_NCO_B) + 12'(4 * i), {8'd0, regs.nco[p][i]}, 1'b1);
@@ -365,7 +410,8 @@
   task automatic check_regs(string when);
     apb.expect_read(REG_CONFIG, regs.config_word(), CONFIG_MASK, when);
     apb.expect_read(REG_FRAME, regs.frame_word(), FRAME_MASK, when);
-    apb.expect_read(REG_IRQ_ENABLE, {31'd0, regs.irq_enable}, 32'h1, when);
+    apb.expect_read(REG_IRQ_ENABLE, {30'd0, regs.irq_enable}, IRQ_MASK, when);
+    apb.expect_read(REG_IRQ_STATUS, {30'd0, apb.refused, 1'b0}, 32'd1 << IRQ_REFUSED, when);
     for (int p = 0; p < 2; p++)
       for (int i = 0; i < 4; i++)
         apb.expect_read((p == 0 ? REG_NCO_A : REG_NCO_B) + 12'(4 * i), {8'd0, regs.nco[p][i]},
@@ -546,7 +592,7 @@
     set_frame(16, 6, 2);
     tones_for(16);
     spread_delays();
-    regs.irq_enable = 1'b1;
+    regs.irq_enable[IRQ_OVERRUN] = 1'b1;
     load_regs();
 
     panel_scene(seed, 400.0, 250.0, 2);
@@ -575,7 +621,7 @@
     if (core.scene.clipped != 0)
       report_error($sformatf("scene clipped %0d words", core.scene.clipped));
     expect_overrun_count(0);
-    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'h1, "after the frame");
+    expect_irq_status(1'b0, "after the frame");
     if (irq !== 1'b0)
       report_error("irq high with no overrun");
 
@@ -646,7 +692,7 @@
     reg_write(REG_FRAME, 32'hFFFF_FFFF);
     apb.expect_read(REG_FRAME, FRAME_MASK, 32'hFFFF_FFFF, "all ones");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    apb.expect_read(REG_IRQ_ENABLE, 32'd1, 32'hFFFF_FFFF, "all ones");
+    apb.expect_read(REG_IRQ_ENABLE, IRQ_MASK, 32'hFFFF_FFFF, "all ones");
     reg_write(REG_CONFIG, 32'h0000_0000);
     apb.expect_read(REG_CONFIG, 32'd0, 32'hFFFF_FFFF, "zero");
 
@@ -674,11 +720,16 @@
     command(32'd0);
     apb.expect_read(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "read back");
 
-    // STOP while idle, W1C with nothing pending, read-only registers
+    // STOP while idle, W1C of REFUSED and with nothing pending, read-only registers
     command(CMD_STOP);
     wait_cmd_idle();
+    expect_irq_status(1'b0, "after refused writes");
+    if (irq !== 1'b1)
+      report_error("irq low with REFUSED and IRQ_ENABLE set");
+    apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_irq_status(1'b0, "after W1C");
     apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
-    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "W1C while clear");
+    expect_irq_status(1'b0, "W1C while clear");
     apb.write(REG_STATUS, 32'hFFFF_FFFF);
     apb.write(REG_OVERRUN_COUNT, 32'hFFFF_FFFF);
     apb.write(REG_LINE_PERIOD, 32'hFFFF_FFFF);
@@ -722,7 +773,7 @@
     set_frame(8, 6, 3);
     tones_for(8);
     spread_delays();
-    regs.irq_enable = 1'b1;
+    regs.irq_enable[IRQ_OVERRUN] = 1'b1;
     load_regs();
     panel_scene(seed, 350.0, 200.0, 0);
     core.set_ready(READY_RANDOM, 0.8);
@@ -765,7 +816,7 @@
     if (core.strobes - core.captures != 1)
       report_error($sformatf("%0d strobes for %0d captures", core.strobes, core.captures));
     expect_overrun_count(0);
-    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'h1, "after switches");
+    expect_irq_status(1'b0, "after switches");
     if (irq !== 1'b0)
       report_error("irq after switches");
 
@@ -862,7 +913,7 @@
 
     // APB reset during a frame that has overrun once
     set_frame(8, 3, 255);
-    regs.irq_enable = 1'b1;
+    regs.irq_enable[IRQ_OVERRUN] = 1'b1;
     load_regs();
     start_frame();
     wait_sample(1, 1);
@@ -870,7 +921,7 @@
     wait_sample(2, 1);
     core.set_ready(READY_HIGH);
     expect_overrun_count(1);
-    apb.expect_read(REG_IRQ_STATUS, 32'd1, 32'h1, "after an overrun");
+    expect_irq_status(1'b1, "after an overrun");
     wait_pclk(2);
     if (irq !== 1'b1)
       report_error("irq low with OVERRUN and IRQ_ENABLE set");
@@ -885,7 +936,7 @@
     presetn = 1'b1;
     regs.set_reset();
     apb.expect_read(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF, "first access after presetn");
-    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "after presetn");
+    expect_irq_status(1'b0, "after presetn");
     if (irq !== 1'b0)
       report_error("irq high after presetn");
     check_regs("after presetn");
@@ -982,7 +1033,7 @@
     wait_sample(4, 1);
     core.set_ready(READY_HIGH);
     expect_overrun_count(1);
-    apb.expect_read(REG_IRQ_STATUS, 32'd1, 32'hFFFF_FFFF, "first overrun");
+    expect_irq_status(1'b1, "first overrun");
     if (irq !== 1'b0)
       report_error("irq with IRQ_ENABLE clear");
     reg_write(REG_IRQ_ENABLE, 32'd1);
@@ -990,9 +1041,9 @@
     if (irq !== 1'b1)
       report_error("irq low after IRQ_ENABLE");
     apb.write(REG_IRQ_STATUS, 32'd0);
-    apb.expect_read(REG_IRQ_STATUS, 32'd1, 32'hFFFF_FFFF, "after writing 0");
+    expect_irq_status(1'b1, "after writing 0");
     apb.write(REG_IRQ_STATUS, 32'd1);
-    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "after W1C");
+    expect_irq_status(1'b0, "after W1C");
     wait_pclk(2);
     if (irq !== 1'b0)
       report_error("irq high after W1C");
@@ -1005,7 +1056,7 @@
     wait_core(300);
     core.set_ready(READY_RANDOM, 0.7);
     expect_overrun_count(2);
-    apb.expect_read(REG_IRQ_STATUS, 32'd1, 32'hFFFF_FFFF, "second overrun");
+    expect_irq_status(1'b1, "second overrun");
     wait_pclk(2);
     if (irq !== 1'b1)
       report_error("irq low after the second overrun");
@@ -1115,10 +1166,8 @@
       report_error($sformatf("%0d symbols received, expected 7", core.symbols_received));
   endtask
 
-  // Line-locked delays from a measured line period across a switch
-  task automatic test_linelock();
-    real limit;
-
+  // Line-locked frame of unlimited length on lines of 3.7 samples
+  task automatic start_line_locked();
     power_up(400.0, 300.0);
     regs.line_locked = 1'b1;
     set_lms(1, 3, 4);
@@ -1131,18 +1180,118 @@
     core.line_period_ns = 3.70 * 256.0 * period_a_ns;
     core.line_jitter_ns = 20.0 * period_a_ns;
     core.line_next_ns   = now_ns() + 2000.0;
-
     start_frame();
-    wait_sample(0, 3);
-    check_tap_delays("before L is valid");
-    check_line_period("before L is valid");
+  endtask
 
-    // wait for a valid L
+  task automatic wait_line_period();
+    real limit;
     limit = now_ns() + 300000.0;
     while (!core.model.period_valid() && now_ns() < limit)
       @(negedge core_clk_out);
     if (!core.model.period_valid())
       report_error("bench: no line period measured");
+  endtask
+
+  // Delay of tap t after step s of a line-locked load, with the new delays
+  // entering at tap 15
+  function automatic bit [7:0] load_delay(bit [7:0] old_delays [16], bit [7:0] new_delays [16], int t, int s);
+    return (t + s <= 15) ? old_delays[t + s] : new_delays[t + s - 15];
+  endfunction
+
+  // Tap that would hold a delay of 1 in the same snapshot if the taps had
+  // also shifted at step 0, or 0 where the value shows no step of the load
+  function automatic int shifted_tap(bit [7:0] old_delays [16], bit [7:0] new_delays [16], int t, bit [7:0] value);
+    for (int s = 1; s < 15; s++)
+      if (load_delay(old_delays, new_delays, t, s) == value)
+        return (t + s <= 15) ? 16 - s : 15 - s;
+    return 0;
+  endfunction
+
+  // TAP_DELAY read back to back over in-frame delay loads
+  task automatic tap_loads(int loads);
+    bit [7:0]    old_delays [16];
+    bit [7:0]    new_delays [16];
+    logic [31:0] data;
+    bit          error;
+    bit          more;
+    bit          found;
+    bit [7:0]    reads [$];
+    int          taps [$];
+    int          segments;
+    int          tap;
+    int          rotation;
+    real         limit;
+    real         prime_ns;
+
+    // each SWITCH is written early in a segment's first symbol
+    wait_sample(core.cur_symbol + 1, 0);
+    rotation = 1;
+    for (int load = 0; load < loads; load++) begin
+      for (int t = 1; t < 16; t++)
+        old_delays[t] = core.model.tap_delay(t);
+      new_delays = old_delays;
+      wait_segments(core.segments);
+      wait_core(20);
+      segments = core.segments;
+      command(CMD_SWITCH);
+      core.plan_switch(core.cur_symbol);
+
+      // The APB side copies a status snapshot every three pclk cycles, so
+      // back-to-back reads see every other snapshot twice. Once the new delays
+      // are known, the step that a read shows picks the next tap, the one that
+      // would hold a delay of 1 in that snapshot had the taps also shifted at
+      // step 0.
+      reads.delete();
+      taps.delete();
+      prime_ns = 0.0;
+      limit    = now_ns() + 400000.0;
+      tap      = rotation;
+      do begin
+        if (prime_ns == 0.0 && core.segments != segments) begin
+          prime_ns = now_ns();
+          limit    = prime_ns + 1000.0;
+          for (int t = 1; t < 16; t++)
+            new_delays[t] = core.model.tap_delay(t);
+        end
+        more = now_ns() < limit;
+        apb.access(1'b0, REG_TAP_DELAY + 12'(4 * tap), 32'd0, data, error, more);
+        if (error)
+          report_error($sformatf("APB: read of TAP_DELAY[%0d] gave PSLVERR", tap));
+        reads.push_back(data[7:0]);
+        taps.push_back(tap);
+        tap = (prime_ns == 0.0) ? 0 : shifted_tap(old_delays, new_delays, tap, data[7:0]);
+        if (tap == 0) begin
+          rotation = (rotation == 15) ? 1 : rotation + 1;
+          tap      = rotation;
+        end
+      end while (more);
+      if (prime_ns == 0.0)
+        report_error($sformatf("no segment after SWITCH %0d", load));
+
+      // each read is a delay that its tap holds at some step of the load
+      foreach (reads[i]) begin
+        found = 1'b0;
+        for (int s = 0; s < 16; s++)
+          found |= (load_delay(old_delays, new_delays, taps[i], s) == reads[i]);
+        if (!found)
+          report_error($sformatf("TAP_DELAY[%0d] reads %0d in delay load %0d, a delay that tap never holds in it",
+                                 taps[i], reads[i], load));
+      end
+    end
+    wait_segments(core.segments);
+    wait_core(3 * 256);
+    check_tap_delays("after the last load");
+  endtask
+
+  // Line-locked delays from a measured line period across switches
+  task automatic test_linelock();
+    start_line_locked();
+    wait_sample(0, 3);
+    check_tap_delays("before L is valid");
+    check_line_period("before L is valid");
+
+    // wait for a valid L
+    wait_line_period();
     check_line_period("after 16 lines");
 
     // switch in the next symbol, delays from the converted L
@@ -1153,6 +1302,9 @@
     wait_core(3 * 256);
     check_tap_delays("after the switch");
     check_line_period("after the switch");
+
+    // an even number of loads keeps protocol B
+    tap_loads(TAP_LOADS);
     wait_sample(core.cur_symbol + 2, 0);
     command(CMD_STOP);
     core.plan_stop(core.cur_symbol);
@@ -1176,6 +1328,17 @@
     check_line_period("after the idle switch");
   endtask
 
+  // Delay loads alone, without the rest of linelock
+  task automatic test_tapload();
+    start_line_locked();
+    wait_line_period();
+    tap_loads(TAP_LOADS);
+    wait_sample(core.cur_symbol + 1, 0);
+    command(CMD_STOP);
+    core.plan_stop(core.cur_symbol);
+    wait_frame_done();
+  endtask
+
   // A segment longer than the history, then line-locked delays at their limit
   task automatic test_long();
     bit [7:0] delays [16] = '{0, 255, 1, 254, 128, 253, 2, 200, 64, 250, 17, 255, 100, 240, 33, 251};
@@ -1481,7 +1644,229 @@
     if (core.symbols_received != 2)
       report_error($sformatf("%0d symbols received, expected 2", core.symbols_received));
     expect_overrun_count(0);
-    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "after the frame");
+    expect_irq_status(1'b0, "after the frame");
+  endtask
+
+  int refusals = 0;
+
+  // The write just refused must have set REFUSED, which is then cleared
+  task automatic expect_refused(string what);
+    refusals++;
+    expect_irq_status(1'b0, what);
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
+    expect_irq_status(1'b0, {what, ", then W1C"});
+  endtask
+
+  // One frame of one symbol with a configuration write refused behind its START
+  task automatic refuse_in_flight(logic [11:0] addr, logic [31:0] data, string what);
+    start_refusing(addr, data);
+    expect_refused(what);
+    wait_frame_done();
+  endtask
+
+  // A symbol dropped at the flush dump, with res_ready low until the frame ends
+  task automatic overrun_frame(int count);
+    set_frame(8, 2, 255);
+    reg_write(REG_FRAME, regs.frame_word());
+    core.set_ready(READY_LOW);
+    start_frame();
+    while (core.state != IDLE)
+      @(negedge core_clk_out);
+    wait_core(300);
+    core.set_ready(READY_HIGH);
+    expect_overrun_count(count);
+    wait_frame_done();
+  endtask
+
+  // REFUSED from each refused write, its W1C, both enables and presetn
+  task automatic test_refused();
+    logic [31:0] data;
+    bit          error;
+    logic [31:0] multiple [4] = '{CMD_START | CMD_STOP, CMD_START | CMD_SWITCH, CMD_STOP | CMD_SWITCH,
+                                  CMD_START | CMD_STOP | CMD_SWITCH};
+    logic [31:0] single   [3] = '{CMD_START, CMD_STOP, CMD_SWITCH};
+
+    // Random stalls left by the commands run could set OVERRUN, so res_ready
+    // is held high.
+    power_up(400.0, 300.0);
+    core.set_ready(READY_HIGH);
+    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "reset");
+    apb.expect_read(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "reset");
+    set_lms(1, 3, 4);
+    set_frame(8, 1, 255);
+    tones_for(8);
+    spread_delays();
+    regs.irq_enable = 2'b10;
+    load_regs();
+    panel_scene(seed, 300.0, 150.0, 0);
+
+    // CTRL with more than one command
+    foreach (multiple[i]) begin
+      command(multiple[i], 1'b1);
+      expect_refused($sformatf("CTRL 0x%0h", multiple[i]));
+    end
+
+    // a command while CMD_BUSY, after STOP while idle and after START
+    apb.write(REG_CTRL, CMD_STOP, 1'b0, 1'b1);
+    apb.write(REG_CTRL, CMD_STOP, 1'b1);
+    expect_refused("STOP while CMD_BUSY");
+    wait_cmd_idle();
+    core.expect_start(regs.cfg());
+    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
+    apb.write(REG_CTRL, CMD_SWITCH, 1'b1);
+    expect_refused("SWITCH while CMD_BUSY");
+    wait_cmd_idle();
+    wait_frame_done();
+
+    // each command while CORE_RESET
+    core_rst_n = 1'b0;
+    expect_status(ST_CORE_RESET, 1'b1, "CORE_RESET");
+    foreach (single[i]) begin
+      command(single[i], 1'b1);
+      expect_refused($sformatf("CTRL 0x%0h while CORE_RESET", single[i]));
+    end
+    core_rst_n = 1'b1;
+    wait_core_ready();
+
+    // values out of range
+    apb.write(REG_FRAME, 32'h0004_0207, 1'b1);
+    expect_refused("SAMPLES 7");
+    apb.write(REG_FRAME, 32'h00FF_FF00, 1'b1);
+    expect_refused("SAMPLES 0");
+    apb.write(REG_DELAY_A + 12'd4, 32'd0, 1'b1);
+    expect_refused("DELAY_A[1] 0");
+    apb.write(REG_DELAY_B + 12'd60, 32'hFFFF_FF00, 1'b1);
+    expect_refused("DELAY_B[15] 0");
+    check_regs("after refused values");
+
+    // configuration writes while a START is in flight
+    refuse_in_flight(REG_CONFIG, 32'h0000_3351, "CONFIG while START in flight");
+    refuse_in_flight(REG_FRAME, 32'h0002_0209, "FRAME while START in flight");
+    refuse_in_flight(REG_NCO_A + 12'd4, 32'h0055_AA55, "NCO_A[1] while START in flight");
+    refuse_in_flight(REG_NCO_B + 12'd12, 32'h00AA_55AA, "NCO_B[3] while START in flight");
+    refuse_in_flight(REG_DELAY_A + 12'd20, 32'h0000_0011, "DELAY_A[5] while START in flight");
+    refuse_in_flight(REG_DELAY_B + 12'd60, 32'h0000_00F0, "DELAY_B[15] while START in flight");
+    $display("refused cases: %0d, each setting REFUSED", refusals);
+
+    // accepted writes and reads leave REFUSED clear
+    core.expect_start(regs.cfg());
+    apb.write(REG_CTRL, CMD_START, 1'b0, 1'b1);
+    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
+    wait_cmd_idle();
+    wait_frame_done();
+    reg_write(REG_FRAME, 32'h0001_0108);
+    reg_write(REG_DELAY_A + 12'd4, 32'd1);
+    reg_write(REG_CONFIG, 32'h0000_2231);
+    reg_write(REG_NCO_B, 32'h0012_3456);
+    command(32'd0);
+    apb.write(REG_DELAY_A, 32'd0);
+    apb.write(REG_DELAY_B, 32'd0);
+    apb.write(12'h020, 32'd0);
+    apb.write(REG_STATUS, 32'hFFFF_FFFF);
+    apb.write(REG_TAP_DELAY, 32'd0);
+    apb.write(REG_IRQ_STATUS, 32'd0);
+    for (int a = 0; a < 80; a++)
+      apb.read(12'(4 * a), data);
+    apb.read(12'hFFC, data);
+    expect_irq_status(1'b0, "after accepted writes and reads");
+    check_regs("after accepted writes");
+
+    // W1C clears REFUSED only with bit 1 set, and a read is no W1C
+    apb.write(REG_FRAME, 32'h0001_0105, 1'b1);
+    apb.access(1'b0, REG_IRQ_STATUS, 32'hFFFF_FFFF, data, error);
+    if (error || data !== 32'd1 << IRQ_REFUSED)
+      report_error($sformatf("APB: read of 0x008 with pwdata all ones gives 0x%08h, PSLVERR %b", data, error));
+    expect_irq_status(1'b0, "after a read with pwdata all ones");
+    apb.write(REG_IRQ_STATUS, 32'd0);
+    expect_irq_status(1'b0, "after writing 0");
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
+    expect_irq_status(1'b0, "after W1C of OVERRUN");
+    apb.write(REG_IRQ_STATUS, 32'hFFFF_FFFC);
+    expect_irq_status(1'b0, "after W1C of bits 31 to 2");
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
+    expect_irq_status(1'b0, "after W1C of REFUSED");
+
+    // back to back: refusal then W1C, W1C then refusal, refusal then read
+    apb.write(REG_DELAY_B + 12'd8, 32'd0, 1'b1, 1'b1);
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
+    expect_irq_status(1'b0, "refusal then W1C");
+    command(CMD_STOP | CMD_SWITCH, 1'b1);
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED, 1'b0, 1'b1);
+    apb.write(REG_FRAME, 32'h0001_0106, 1'b1, 1'b1);
+    expect_irq_status(1'b0, "W1C then refusal");
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED, 1'b0, 1'b1);
+    apb.write(REG_DELAY_A + 12'd60, 32'd0, 1'b1, 1'b1);
+    expect_irq_status(1'b0, "read right after a refusal");
+    expect_irq(1'b1, "with REFUSED enabled");
+
+    // irq from each bit and its enable
+    reg_write(REG_IRQ_ENABLE, 32'd0);
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
+    overrun_frame(1);
+    expect_irq_status(1'b1, "overrun alone");
+    expect_irq(1'b0, "with OVERRUN and no enable");
+    apb.write(REG_FRAME, 32'h0001_0103, 1'b1);
+    expect_irq_status(1'b1, "overrun and refusal");
+    expect_irq(1'b0, "with both bits and no enable");
+    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
+    expect_irq(1'b1, "with both bits and OVERRUN enabled");
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
+    expect_irq_status(1'b1, "W1C of REFUSED alone");
+    expect_irq(1'b1, "with OVERRUN enabled");
+    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
+    expect_irq(1'b1, "with OVERRUN and both enables");
+    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_REFUSED);
+    expect_irq(1'b0, "with OVERRUN and REFUSED enabled");
+    apb.write(REG_FRAME, 32'h0001_0101, 1'b1);
+    expect_irq(1'b1, "with both bits and REFUSED enabled");
+    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
+    expect_irq(1'b1, "with both bits and both enables");
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_OVERRUN);
+    expect_irq_status(1'b0, "W1C of OVERRUN alone");
+    expect_irq(1'b1, "with REFUSED and both enables");
+    reg_write(REG_IRQ_ENABLE, 32'd1 << IRQ_OVERRUN);
+    expect_irq(1'b0, "with REFUSED and OVERRUN enabled");
+    reg_write(REG_IRQ_ENABLE, IRQ_MASK);
+    apb.write(REG_IRQ_STATUS, 32'd1 << IRQ_REFUSED);
+    expect_irq_status(1'b0, "after both W1C");
+    expect_irq(1'b0, "with both enables and no bit");
+
+    // presetn clears both bits and both enables, irq at once
+    overrun_frame(2);
+    apb.write(REG_CTRL, CMD_STOP | CMD_START, 1'b1);
+    expect_irq_status(1'b1, "before presetn");
+    check_regs("before presetn");
+    expect_irq(1'b1, "before presetn");
+    @(posedge pclk);
+    #(rng.uniform() * period_p_ns * 1ns);
+    presetn = 1'b0;
+    wait_ns(APB_RESET_NS);
+    if (irq !== 1'b0)
+      report_error("irq high in presetn");
+    presetn = 1'b1;
+    regs.set_reset();
+    apb.expect_read(REG_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "after presetn");
+    apb.expect_read(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "after presetn");
+    expect_irq(1'b0, "after presetn");
+
+    // a refusal as the first access after presetn, released just after an
+    // edge and just before one
+    @(posedge pclk);
+    #(5ns);
+    pulse_apb_reset(APB_RESET_NS);
+    apb.write(REG_FRAME, 32'h0001_0107, 1'b1);
+    expect_refused("refusal first after presetn");
+    @(posedge pclk);
+    #(5ns);
+    presetn = 1'b0;
+    wait_ns(APB_RESET_NS);
+    @(posedge pclk);
+    #(period_p_ns * 1ns - 3ns);
+    presetn = 1'b1;
+    regs.set_reset();
+    command(CMD_START | CMD_SWITCH, 1'b1);
+    expect_refused("refusal first after a late presetn release");
+    check_regs("at the end");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1526,7 +1911,7 @@
 
     $display("test %s, seed %0d, clk_a %.3f ns", test_name, seed, period_a_ns);
     if (!(test_name inside {"workload", "idle", "switch", "resets", "backpressure", "history", "frame", "linelock", "long",
-                            "dc_pen", "commands", "random"})) begin
+                            "dc_pen", "commands", "random", "refused", "tapload"})) begin
       report_error($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1618,6 +2003,7 @@
     wait (test_go);
     if (test_name == "commands") begin
       test_commands();
+      test_refused();
       finish_run();
     end
   end
@@ -1629,5 +2015,21 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "refused") begin
+      test_refused();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_go);
+    if (test_name == "tapload") begin
+      test_tapload();
+      finish_run();
+    end
+  end
 
 endmodule
--- a/tb/prx_tb_apb.sv
+++ b/tb/prx_tb_apb.sv
@@ -21,6 +21,12 @@
 
   bit chained = 1'b0;
 
+  // IRQ_STATUS.REFUSED as the checked writes leave it
+  bit refused = 1'b0;
+
+  always @(negedge presetn)
+    refused = 1'b0;
+
   initial begin
     paddr   = '0;
     psel    = 1'b0;
@@ -35,6 +41,7 @@
 
   // With chain set the task returns on the completion edge with psel high,
   // and the next call must follow at once to make a back-to-back transfer.
+  // A read drives pwdata with a filler, and with the bits of wdata set on top.
   task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit err, input bit chain = 1'b0);
     int waits;
@@ -46,7 +53,7 @@
     penable = 1'b0;
     paddr   = addr;
     pwrite  = write;
-    pwdata  = write ? wdata : 32'hDEAD_0000 | 32'(addr);
+    pwdata  = write ? wdata : 32'hDEAD_0000 | 32'(addr) | wdata;
     @(posedge pclk);
     #1ns;
     penable    = 1'b1;
@@ -89,6 +96,10 @@
     if (err != refuse)
       report_error($sformatf("APB: write 0x%08h to 0x%03h %s", data, addr,
                              refuse ? "accepted, expected PSLVERR" : "refused with PSLVERR"));
+    if (refuse)
+      refused = 1'b1;
+    else if (addr == REG_IRQ_STATUS && data[IRQ_REFUSED])
+      refused = 1'b0;
   endtask
 
   task automatic read(input logic [11:0] addr, output logic [31:0] data);
--- a/tb/prx_tb_pkg.sv
+++ b/tb/prx_tb_pkg.sv
@@ -34,10 +34,14 @@
   localparam int ST_CORE_RESET   = 3;
   localparam int ST_PERIOD_VALID = 4;
 
+  localparam int IRQ_OVERRUN = 0;
+  localparam int IRQ_REFUSED = 1;
+
   localparam logic [31:0] CONFIG_RESET = 32'h0000_4420;
   localparam logic [31:0] FRAME_RESET  = 32'h00FF_0408;
   localparam logic [31:0] CONFIG_MASK  = 32'h0000_F7F1;
   localparam logic [31:0] FRAME_MASK   = 32'h00FF_FFFF;
+  localparam logic [31:0] IRQ_MASK     = 32'h0000_0003;
 
   localparam real PI = 3.14159265358979;
 
@@ -112,7 +116,7 @@
     bit [7:0]  train;
     bit [23:0] nco   [2][4];
     bit [7:0]  delay [2][16];
-    bit        irq_enable;
+    bit [1:0]  irq_enable;
 
     function new();
       set_reset();
@@ -126,7 +130,7 @@
       samples     = 8'd8;
       symbols     = 8'd4;
       train       = 8'd255;
-      irq_enable  = 1'b0;
+      irq_enable  = 2'b00;
       for (int p = 0; p < 2; p++) begin
         for (int i = 0; i < 4; i++)
           nco[p][i] = '0;
@@ -183,7 +187,7 @@
       if (addr == REG_FRAME)
         return frame_word();
       if (addr == REG_IRQ_ENABLE)
-        return {31'd0, irq_enable};
+        return {30'd0, irq_enable};
       if (addr >= REG_NCO_A && addr < REG_NCO_A + 16)
         return {8'd0, nco[0][index]};
       if (addr >= REG_NCO_B && addr < REG_NCO_B + 16)
@@ -204,7 +208,7 @@
       else if (addr == REG_FRAME)
         set_frame(value);
       else if (addr == REG_IRQ_ENABLE)
-        irq_enable = value[0];
+        irq_enable = value[1:0];
       else if (addr >= REG_NCO_A && addr < REG_NCO_A + 16)
         nco[0][index] = value[23:0];
       else if (addr >= REG_NCO_B && addr < REG_NCO_B + 16)
