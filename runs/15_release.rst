.. ---------------------------------------------------------------------------
.. 15_release.rst  Sign-off of release 1.2
.. ---------------------------------------------------------------------------

====================================
Run 15: sign-off of release 1.2
====================================

Run 15 is ``make signoff`` on a fresh clone of commit 661ee98 with an
empty build folder, followed by ``signoff run --release`` on both levels in
the same build. All 11 steps of ``make signoff`` pass, in 81 minutes. Its final DEFs are byte-identical to those
of the working build on which ``runs/signoff.csv`` was recorded (commit
3e2822f's layout), and the report excerpts below are read from that
layout: ``make worst-paths``, ``make census`` and ``make power-groups``
are reports, not steps of ``make signoff``, and were run on the working
build.

15a Sign-off figures
====================

Both levels give SIGNOFF PASS in the run and with ``--release``. The
figures against release 1.1 (run 12) are given in the following table.

===============================  ============================  ============================
Figure (partition / top)         Release 1.1, run 12           Release 1.2, run 15
===============================  ============================  ============================
Placed cells                     19,850 / 18,882               19,284 / 16,148
Cells at synthesis               15,634 / 12,542               15,617 / 9,683
Cell area, um2                   350,148 / 318,226             343,172 / 301,737
Die area, um2                    1,170,338 / 6,483,885         1,161,579 / 6,443,969
Wire length, um                  931,743 / 1,575,586           923,780 / 1,476,318
Workload power, mW               29.98 / 140.92                23.69 / 106.31
Setup, func_a, slow              +1.129 / +0.853 ns            +1.075 / +0.717 ns
Setup, func_b, slow              +1.666 / +1.201 ns            +1.638 / +0.730 ns
Hold, fast                       +0.060 / +0.050 ns            +0.030 / +0.070 ns
IR drop                          0.065% / 0.141%               0.083% / 0.104%
Mutants, all / control           90% 90% / 87% 90%             93% 90% / 87% 85%
Lines, branches covered          100% 100% / 99.4% 98.8%       100% 100% / 99.7% 99.2%
===============================  ============================  ============================

The top's setup figures at sign-off are scan-data paths (section 15b). The
top's func_b figure fell from +1.201 to +0.730 ns: its worst path is a
``scan_in`` port into the first register of a chain, which now passes
1.29 ns of cells, mostly hold cells, against 0.97 ns in release 1.1, and
starts from a clock 0.14 ns later. The partition's hold fell from +0.060 to +0.030 ns, at a
``scan_in`` port in scan_shift. The top's control mutants lost one point
to survivor 95 (README, weak points).

15b Worst paths
===============

A path is scan data when it ends at an SCD pin or a scan lockup latch's D
pin, or passes a scan_in or scan_out port or partition pin, and paths from
the asynchronous reset ports are not functional. The worst paths of each
level and flat are given in the following table, with excerpts after it
(``build/checks/worst_paths``, setup at slow, hold at fast).

======  ==========================  =========  ==========  =========  ==========  ==========
Level   Class                       func_a     func_a      func_b     func_b      Hold
                                    1.1        1.2         1.1        1.2         1.1 / 1.2
======  ==========================  =========  ==========  =========  ==========  ==========
part    functional                  +1.129     +1.075      +4.033     +3.979      \-
part    scan data                   +1.667     +1.639      +1.667     +1.639      \-
part    worst                       \-         \-          \-         \-          +0.060 / +0.030
top     functional                  +1.074     +0.720      +3.475     +3.432      \-
top     scan data                   +0.853     +0.742      +1.203     +0.733      \-
top     worst                       \-         \-          \-         \-          +0.050 / +0.070
flat    functional                  +1.074     +0.649      +3.475     +3.432      \-
flat    scan data                   +0.882     +0.671      +1.134     +0.661      \-
flat    worst                       \-         \-          \-         \-          +0.050 / +0.070
======  ==========================  =========  ==========  =========  ==========  ==========

The partition's worst functional path is a lane's update product, from
the tap register through 32 cells. In the top and flat the worst
functional path in func_a now starts at ``res_ready`` (3.1 ns input
budget) and ends at the results FIFO's count, through a 0.66 ns delay
cell that hold repair put on the port's path. In func_b the worst clocked
functional path is the half-period hop of the ``clk_a`` reset
synchronizer. The scan-data figures are the ``scan_in`` ports into their
first registers, each with its 0.5 ns input delay and the hold cells that
the port needs. The worst hold of the partition is a ``scan_in`` port at
its first register in scan_shift, and of the top an SRAM address input of
a result memory behind its dump register, which is gated now.

::

   == Partition (build/checks/worst_paths/prx_part.txt)

   Setup, func_a, slow, functional
     startpoint   u_refs.tap_prev[1]$_DFF_PP0_/Q (rising edge-triggered flip-flop clocked by core)
     endpoint     g_lane[0].u_lane.update_low_q[23]$_DFF_PP0_/D (rising edge-triggered flip-flop clocked by core)
     slack        +1.075 ns, arrival 7.275, required 8.350
     launch       clock at 1.384 ns
     capture      clock at 8.811 ns, uncertainty -0.210, library setup time -0.342 ns
     largest stages of 32 cells, 5.891 ns from the startpoint
         0.423  u_refs.tap_prev[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         0.369  _22439_/Y (sg13g2_a221oi_1)
         0.267  _22779_/X (sg13g2_a21o_1)
         0.250  _22691_/X (sg13g2_a21o_1)

   Setup, func_a, slow, scan data
     startpoint   scan_in[3] (input port clocked by core)
     endpoint     g_lane[0].u_lane.acc_q[42]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by core)
     slack        +1.639 ns, arrival 5.411, required 7.050
     launch       clock at 1.453 ns, input delay 3.500 ns
     capture      max_delay 7.512 ns without clock latency, library setup time -0.462 ns
     largest stages of 1 cell, 0.458 ns from the startpoint
         0.406  input2824/X (sg13g2_buf_2)
         0.047  wire to g_lane[0].u_lane.acc_q[42]$_DFF_PP0_/SCD

   Setup, func_b, slow, functional
     startpoint   u_refs.tap_prev[1]$_DFF_PP0_/Q (rising edge-triggered flip-flop clocked by core)
     endpoint     g_lane[0].u_lane.update_low_q[23]$_DFF_PP0_/D (rising edge-triggered flip-flop clocked by core)
     slack        +3.979 ns, arrival 7.275, required 11.254
     launch       clock at 1.384 ns
     capture      clock at 11.715 ns, uncertainty -0.210, library setup time -0.342 ns
     largest stages of 32 cells, 5.891 ns from the startpoint
         0.423  u_refs.tap_prev[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         0.369  _22439_/Y (sg13g2_a221oi_1)
         0.267  _22779_/X (sg13g2_a21o_1)
         0.250  _22691_/X (sg13g2_a21o_1)

   Setup, func_b, slow, scan data
     startpoint   scan_in[3] (input port clocked by core)
     endpoint     g_lane[0].u_lane.acc_q[42]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by core)
     slack        +1.639 ns, arrival 5.411, required 7.050
     launch       clock at 1.453 ns, input delay 3.500 ns
     capture      max_delay 7.512 ns without clock latency, library setup time -0.462 ns
     largest stages of 1 cell, 0.458 ns from the startpoint
         0.406  input2824/X (sg13g2_buf_2)
         0.047  wire to g_lane[0].u_lane.acc_q[42]$_DFF_PP0_/SCD

   Hold, fast, worst in scan_shift, scan data
     startpoint   scan_in[7] (input port clocked by scan_clk)
     endpoint     u_refs.g_tap[11].prev_q[3]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by scan_clk)
     slack        +0.030 ns, arrival 0.645, required 0.615
     launch       clock at 0.576 ns, input delay 0.000 ns
     capture      clock at 0.664 ns, uncertainty 0.050, library hold time -0.098 ns
     largest stages of 1 cell, 0.069 ns from the startpoint
         0.065  input2828/X (sg13g2_buf_1)
         0.003  wire to u_refs.g_tap[11].prev_q[3]$_DFF_PP0_/SCD
     other modes  func_a +0.081, func_b +0.081 ns

   == Top (build/checks/worst_paths/prx_top.txt)

   Setup, func_a, slow, functional
     startpoint   res_ready (input port clocked by core)
     endpoint     u_results.fifo_count[3]$_DFF_PP0_/D (rising edge-triggered flip-flop clocked by core)
     slack        +0.720 ns, arrival 10.420, required 11.140
     launch       clock at 4.639 ns, input delay 3.100 ns
     capture      clock at 11.668 ns, uncertainty -0.210, library setup time -0.340 ns
     largest stages of 10 cells, 2.681 ns from the startpoint
         0.660  hold6911/X (sg13g2_dlygate4sd3_1)
         0.267  res_ready_port_buffer/X (sg13g2_buf_4)
         0.250  rebuffer2054/X (sg13g2_buf_1)
         0.249  _14070_/Y (sg13g2_a221oi_1)

   Setup, func_a, slow, scan data
     startpoint   scan_in[5] (input port clocked by core)
     endpoint     u_results.g_fifo[6].entry[11]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by core)
     slack        +0.742 ns, arrival 6.424, required 7.166
     launch       clock at 4.639 ns, input delay 0.500 ns
     capture      max_delay 7.512 ns without clock latency, library setup time -0.346 ns
     largest stages of 6 cells, 1.285 ns from the startpoint
         0.677  hold6473/X (sg13g2_dlygate4sd3_1)
         0.176  scan_in_5_port_buffer/X (sg13g2_buf_4)
         0.112  hold6929/X (sg13g2_buf_2)
         0.104  hold6928/X (sg13g2_buf_1)

   Setup, func_b, slow, functional
     startpoint   u_reset.u_clk_a_sync.stage1$_DFF_P_/Q (rising edge-triggered flip-flop clocked by clk_a)
     endpoint     u_reset.u_clk_a_sync.stage2$_DFF_P_/D (rising edge-triggered flip-flop clocked by clk_a')
     slack        +3.432 ns, arrival 0.346, required 3.778
     launch       clock at 0.047 ns
     capture      clock at 4.185 ns, uncertainty -0.210, library setup time -0.196 ns
     largest stages of 1 cell, 0.299 ns from the startpoint
         0.299  u_reset.u_clk_a_sync.stage1$_DFF_P_/Q (sg13g2_dfrbpq_1)

   Setup, func_b, slow, scan data
     startpoint   scan_in[5] (input port clocked by core)
     endpoint     u_results.g_fifo[6].entry[11]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by core)
     slack        +0.733 ns, arrival 6.433, required 7.166
     launch       clock at 4.648 ns, input delay 0.500 ns
     capture      max_delay 7.512 ns without clock latency, library setup time -0.346 ns
     largest stages of 6 cells, 1.285 ns from the startpoint
         0.677  hold6473/X (sg13g2_dlygate4sd3_1)
         0.176  scan_in_5_port_buffer/X (sg13g2_buf_4)
         0.112  hold6929/X (sg13g2_buf_2)
         0.104  hold6928/X (sg13g2_buf_1)

   Hold, fast, worst in func_a, functional
     startpoint   u_results.g_bank[2].u_bank.dump_word[5]$_DFF_PP0_/Q (rising edge-triggered flip-flop clocked by core)
     endpoint     u_results.g_bank[2].u_bank.u_memory.u_macro/A_ADDR[4] (rising edge-triggered flip-flop clocked by core)
     slack        +0.070 ns, arrival 2.256, required 2.186
     launch       clock at 1.737 ns
     capture      clock at 1.965 ns, uncertainty 0.050, library hold time 0.312 ns
     largest stages of 4 cells, 0.519 ns from the startpoint
         0.251  hold6380/X (sg13g2_dlygate4sd3_1)
         0.160  u_results.g_bank[2].u_bank.dump_word[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         0.062  _07475_/Y (sg13g2_a22oi_1)
         0.042  _07476_/Y (sg13g2_inv_1)
     other modes  func_b +0.070, scan_shift +0.070 ns

   == Flat (build/checks/worst_paths/flat.txt)

   Setup, func_a, slow, functional
     startpoint   res_ready (input port clocked by core)
     endpoint     u_results.fifo_count[3]$_DFF_PP0_/D (rising edge-triggered flip-flop clocked by core)
     slack        +0.649 ns, arrival 10.492, required 11.141
     launch       clock at 4.710 ns, input delay 3.100 ns
     capture      clock at 11.668 ns, uncertainty -0.210, library setup time -0.340 ns
     largest stages of 10 cells, 2.682 ns from the startpoint
         0.660  hold6911/X (sg13g2_dlygate4sd3_1)
         0.267  res_ready_port_buffer/X (sg13g2_buf_4)
         0.250  rebuffer2054/X (sg13g2_buf_1)
         0.249  _14070_/Y (sg13g2_a221oi_1)

   Setup, func_a, slow, scan data
     startpoint   scan_in[5] (input port clocked by core)
     endpoint     u_results.g_fifo[6].entry[11]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by core)
     slack        +0.671 ns, arrival 6.495, required 7.166
     launch       clock at 4.710 ns, input delay 0.500 ns
     capture      max_delay 7.512 ns without clock latency, library setup time -0.346 ns
     largest stages of 6 cells, 1.285 ns from the startpoint
         0.677  hold6473/X (sg13g2_dlygate4sd3_1)
         0.176  scan_in_5_port_buffer/X (sg13g2_buf_4)
         0.112  hold6929/X (sg13g2_buf_2)
         0.104  hold6928/X (sg13g2_buf_1)

   Setup, func_b, slow, functional
     startpoint   u_reset.u_clk_a_sync.stage1$_DFF_P_/Q (rising edge-triggered flip-flop clocked by clk_a)
     endpoint     u_reset.u_clk_a_sync.stage2$_DFF_P_/D (rising edge-triggered flip-flop clocked by clk_a')
     slack        +3.432 ns, arrival 0.346, required 3.778
     launch       clock at 0.047 ns
     capture      clock at 4.185 ns, uncertainty -0.210, library setup time -0.196 ns
     largest stages of 1 cell, 0.299 ns from the startpoint
         0.299  u_reset.u_clk_a_sync.stage1$_DFF_P_/Q (sg13g2_dfrbpq_1)

   Setup, func_b, slow, scan data
     startpoint   scan_in[5] (input port clocked by core)
     endpoint     u_results.g_fifo[6].entry[11]$_DFF_PP0_/SCD (rising edge-triggered flip-flop clocked by core)
     slack        +0.661 ns, arrival 6.505, required 7.166
     launch       clock at 4.720 ns, input delay 0.500 ns
     capture      max_delay 7.512 ns without clock latency, library setup time -0.346 ns
     largest stages of 6 cells, 1.285 ns from the startpoint
         0.677  hold6473/X (sg13g2_dlygate4sd3_1)
         0.176  scan_in_5_port_buffer/X (sg13g2_buf_4)
         0.112  hold6929/X (sg13g2_buf_2)
         0.104  hold6928/X (sg13g2_buf_1)

   Hold, fast, worst in func_a, functional
     startpoint   u_results.g_bank[2].u_bank.dump_word[5]$_DFF_PP0_/Q (rising edge-triggered flip-flop clocked by core)
     endpoint     u_results.g_bank[2].u_bank.u_memory.u_macro/A_ADDR[4] (rising edge-triggered flip-flop clocked by core)
     slack        +0.070 ns, arrival 2.256, required 2.186
     launch       clock at 1.737 ns
     capture      clock at 1.965 ns, uncertainty 0.050, library hold time 0.312 ns
     largest stages of 4 cells, 0.519 ns from the startpoint
         0.251  hold6380/X (sg13g2_dlygate4sd3_1)
         0.160  u_results.g_bank[2].u_bank.dump_word[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         0.062  _07475_/Y (sg13g2_a22oi_1)
         0.042  _07476_/Y (sg13g2_inv_1)
     other modes  func_b +0.070, scan_shift +0.070 ns

15c Clocks and forwarded clock
==============================

The clock tree check on flat timing with sign-off's parasitics gives the
figures in the following table, against run 12.

=====================================  ==================  ==================
Figure, slow corner                    Run 12              Run 15
=====================================  ==================  ==================
Insertion, func_b                      4.775 ns            4.918 ns
Skew across the block                  0.642 ns            0.598 ns
Skew inside a partition                0.430 ns            0.392 ns
Clock-path transition                  0.230 ns            0.239 ns
Mux phases, high / low                 3.755 / 3.757 ns    3.751 / 3.761 ns
``core_clk_out``, high / low           3.902 / 3.610 ns    3.899 / 3.613 ns
=====================================  ==================  ==================

Run 12's switch figures come from an SDF at nominal capacitance and run
15's from each corner's extraction as sign-off scales it. The worst clock
transition is now at the root buffer of a dump register bank's tree,
behind its gate cell (``clkbuf_0__00496_/A``), 11 ps under the limit. The
mux output's high phase is 1 ps over its limit at slow: the hand-placed
mux cells are as they were, and the load behind them changed with the
top's tree.

15d Own checks
==============

The own checks of ``make signoff`` give the figures in the following
table, against run 12.

==============================================  ========================  ========================
Check                                           Run 12                    Run 15
==============================================  ========================  ========================
Flat timing, setup / hold                       +0.882 / +0.050 ns        +0.649 / +0.070 ns
Reset to ``res_valid`` / ``afe_convert``, slow  0.649 / 1.049 ns          0.612 / 0.644 ns
Idle ratio                                      5.08%                     3.66%
Read-back, largest difference                   0.109 ns (0.800 allowed)  0.119 ns (0.800 allowed)
Read-back, func_a                               74 ps (0.150 allowed)     104 ps (0.150 allowed)
Port model, most optimistic                     6 ps                      21 ps (``pready``)
Switch runs, violations after 50 ns             0 / 0                     0 / 0
Scan runs, violations after 10 ns               0                         0
==============================================  ========================  ========================

The flat setup figure of run 12 was a scan-data path (+0.882 ns), and run
15's is a functional one from ``res_ready`` (section 15b); the flat
scan-data figure is +0.671 ns.

15e Not run or not judged
=========================

- ``make boundary-slack`` is not a step of ``make signoff``. Run on run
  15's layout, it puts the partition views within 0.079 ns of flat timing
  at every group of partition pins, except ``scan_in`` (setup up to 1.269
  ns optimistic).
- The top's worst setup in scan_shift at sign-off is the bound of the
  ``line_sync`` port at its antenna diode (+0.770 ns at slow, against
  +13.634 ns in run 12), a ``set_max_delay`` without clock latency
  from a port whose budget counts from the mean clock arrival.
- The switch simulation at the typical corner is not a step of ``make
  signoff``. Run with ``SWITCH_CORNERS=typ`` on run 15's layout, it passes
  with ``core_clk_out`` at 3.846 / 3.666 ns and the mux output at 3.752 /
  3.760 ns.
- ``make census``, ``make power-groups`` and ``make worst-paths`` ran on the
  working build, whose final DEFs equal run 15's.
- The top's control mutant 95 survives (``tap_shift`` stuck at 1 at step
  0 of a delay load). By reasoning it changes the tap delays only while
  the unit is busy, and no test was added, since the bench is held as
  released.
