.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their coverage
.. ---------------------------------------------------------------------------

=============================
Rangiora-PRX design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was fixed in the specification, and each names
the testbench run or layout run that covers it. The runs are listed in
``tb/README.rst``, and every sign-off bench run passes at both levels. A row
is closed where its test or run exists and passes, and open otherwise.
Section 3 gives the layout runs that close the rows covered by a layout.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A frame of 4 symbols of 8 samples dumps 1,024 words of an unwritten
       ``acc`` bank at sample 0, and symbol 3 stays in ``acc`` when the gates
       close.
     - high
     - No dump in a segment's first symbol. A flush period after the last
       sample dumps and clears. Gates close after the flush and the stream
       have drained (specification 3.2).
     - bench run ``frame``: every symbol against the model, none before the
       first symbol ends
     - closed
   * - DR-2
     - After reset with ``D_t = 8t`` taps 1 to 15 read unwritten history, and
       later frames read history from before an idle gap. ``D_t = 0`` reads
       the address written in the same cycle.
     - high
     - A tap is sent as 0 while ``D_t`` exceeds the samples captured in the
       segment. ``D_t`` is 1 to 255, tap 0 comes from the CM register
       (specification 2.3).
     - bench run ``history``: frames right after reset and after a long
       gap, ``D_t`` at 1 and 255
     - closed
   * - DR-3
     - With lane start at edge 7, channel 15 of each lane runs past the
       reload of ``diff``, so 8 channels mix samples n and n+1, and flags
       applied by period restart accumulators one sample early.
     - high
     - Each lane copies d at the channel's first tap. Flags are registered
       at lane start and travel with the sample. Lane start is 7+R
       (specification 4.1).
     - bench runs ``frame`` and ``workload``: all 128 channels in every
       sample against the model, R = 0 as built
     - closed
   * - DR-4
     - A 1080p60 line is 7.70 samples at 520 kS/s. Whole-sample counting
       makes ``D_15`` jump between 105 and 120 against 115.6.
     - medium
     - L is the sum of 16 line counts (4 fraction bits), ``D_t = round(t L)``
       limited to 255, loaded only at frame and segment start
       (specification 2.8).
     - bench run ``linelock``: non-integer period with jitter, ``TAP_DELAY``
       and ``LINE_PERIOD`` read back
     - closed
   * - DR-5
     - Offset-binary words put the CM sum at 16,512 and wrap it. A DC level
       in the reference forces a step too small to converge in a frame.
     - medium
     - Words are two's complement. The CM reference is the sum less its
       running mean, started at the segment's first sample, saturated to 16
       bits (specification 2.2).
     - bench run ``dc_pen``: DC offset on every electrode, convergence
       checked
     - closed
   * - DR-6
     - In func_b, ``core_rst_n`` asserted 1.0 ns after a clk_b rising edge
       clears the mux enable and ends core's high phase after 1.0 ns.
     - high
     - No reset acts on the mux enables at any phase but just after their
       own clock's falling edge, through a reset synchronizer whose second
       stage runs on that edge. Core starts on protocol A after
       ``core_rst_n`` (specification 5.3, 6.1).
     - switch simulation (``tests/run_switch.sh``): resets at random phases
       of both clocks, every core phase measured
     - closed
   * - DR-7
     - Configuration reached core only while no frame ran, so neither a
       protocol switch nor a stop could reach a running frame.
     - high
     - START, STOP and SWITCH cross under their own handshake at any time.
       A switch is taken at a symbol end after a flush (specification 3.3).
     - bench runs ``switch`` and ``commands``, switch simulation
     - closed
   * - DR-8
     - clk_a's phases are 3.756 ns. Through an OR or a MUX2 cell the low
       phase falls to 3.719 or 3.737 ns.
     - medium
     - The mux path is pairs of like inverting stages with matched loads,
       distortion budgeted at 6 ps, ``set_min_pulse_width 3.75`` on the mux
       output (specification 5.3).
     - sign-off pulse-width slack in func_a and func_b at every corner;
       switch simulation on the routed netlist with delays
     - closed
   * - DR-9
     - A 4.3 to 5.1 ns insertion window on every flop pushes the mux's
       falling-edge select flops behind the trunk, where a select change cuts
       a 0.54 ns pulse.
     - medium
     - 5.1 ns is the balance point of the core sinks, which all lie
       between 4.3 and 5.1 ns at slow. The mux synchronizers and APB flops
       stay ahead of the trunk (specification 5.4).
     - insertion-delay and skew script on flat timing, judging the latest
       and, at slow, the earliest core sink, every sink by domain
     - closed
   * - DR-10
     - A 416.64 um result memory above a 357 um free column covers the
       partition's north pins and clock pin.
     - medium
     - Each result memory sits above its partition's SRAM column with pins
       facing south (specification 8.2).
     - floorplan check in CI (no macro over a pin window); top global
       routing without overflow
     - closed

2 Second review
===============

A second reading of the plan gave the cases below. Each was settled in the
specification and the reference model.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 30 30 24 10

   * - ID
     - Failing case
     - Fix
     - Covered by
     - State
   * - R2-1
     - With the pen on electrode 40 only, the CM reference contains the pen,
       and weights that update in every sample drive the pen's I and Q sums
       to zero.
     - Weights adapt only in the first ``TRAIN`` symbols of a segment, which
       the pen protocol keeps silent, and hold afterwards
       (``ctl_adapt``, specification 2.4).
     - bench run ``dc_pen``: pen amplitude after training, with and without
       display noise
     - closed
   * - R2-2
     - Stream and AFE are timed to core, which never leaves the block. After
       a switch to B a receiver on clk_a sees about 1,420 transfers for a
       symbol of 1,024.
     - ``core_clk_out`` forwards core to the stream receiver and the AFE
       (specification 5.1).
     - port present in RTL and SDC; switch simulation measures phases at it
     - closed
   * - R2-3
     - After a mid-frame switch, delays and history stay at the old sample
       rate, and a 16-line average spans both rates.
     - Delay registers per protocol. At a switch L is converted by the rate
       ratio, the line average and the history count restart, and the
       weights are cleared at the new segment (specification 2.3, 2.8).
     - bench run ``linelock`` with a switch mid-frame
     - closed
   * - R2-4
     - The first symbol after a mid-frame switch dumps 1,024 zeros after the
       flush dump, which overruns the stream and raises ``irq``.
     - A switch starts a new segment, and a segment's first symbol has no
       dump (specification 3.2).
     - bench run ``switch``: symbol count and ``OVERRUN_COUNT`` checked
     - closed
   * - R2-5
     - Two configuration writes and a START at 80 ns spacing: the START
       overtakes the second write, which then waits for the whole frame.
     - START copies the complete configuration, which is held still from
       the command's write until its acknowledge (specification 3.3,
       interface 4).
     - bench run ``commands``: back-to-back writes and START
     - closed

3 Runs of the layout rows
=========================

No row stays open. The rows that a layout run covers were closed by run
08, ``make signoff`` from a clean checkout of commit 2d6d5ff, and run again
in run 10 on the resized outline, in run 11, the release run on commit
8150e61, in run 12 on commit 2df9b6a with the reset order of DR-11, in
run 15 on commit 661ee98, release 1.2, with the changes of section 5, and
in run 21 on commit 25e3798, release 2.0, at both speed grades.

DR-6 is closed by the switch simulation with random-phase resets, whose
bench passes on the RTL (``tests/run_switch.sh``, three seeds) and on the
routed netlist with slow-corner and with fast-corner delays: every core
phase is measured and the stream is checked. The stream is read on the
rising edge of ``core_clk_out``, as its receiver takes it, and
``res_valid`` falls within the 5 ns of specification 6.2, held low by the
port since run 12. The same netlist runs also judge the cells' timing
checks, and in runs 12 and 15 leave no violation beyond the listed
synchronizer first stages at either corner (DR-11, specification 10.1).

DR-8 is closed by the same simulation, whose shortest mux output phases
are 3.755 ns high and 3.757 ns low with the slow corner's extracted delays
at 133.12 MHz and 3.389 and 3.392 ns at 147.456 MHz in run 21 (3.751 and
3.761 ns in run 15), and by the sign-off pulse-width check, which passes in
func_a and func_b at every corner at both grades.

DR-9 is closed by the clock tree check on flat timing, which judges the
latest core sink against 5.1 ns at every corner and the earliest against
4.3 ns at slow, in func_a and func_b. Release 2.2 gives 4.376 to 4.820 ns
in func_a and 4.394 to 4.838 ns in func_b at slow, 0.444 ns of skew
across the block and 0.294 ns at most inside a partition, every sink
listed by domain, at both grades (run 27). Release 2.3 gives 4.382 to
4.822 ns and 4.400 to 4.840 ns, with 0.440 ns across the block (run 29). Releases 2.0 and 2.1 met
5.1 ns as a maximum only, with the earliest sink at 4.179 ns (runs 21 and
25), which the check now fails (run 26).

DR-10 is closed by the floorplan check, which CI runs on every placed top,
and by the top's routing, which ends with no overflow and no router
violation.

4 Change of the reset assertion
===============================

The netlist simulations with delays found the case below after the plan,
and the reset order of specification 6.1 changed with it. The new order
was worked through the same cases as DR-6 (a reset at any phase of either
clock, during a switch and in shift mode) before it was laid out.

.. list-table:: Reset assertion
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-11
     - ``core_rst_n`` falls while core runs. It reaches the flops of core
       and the partitions over about 2 ns at slow, so a flop cleared early
       changes the data of one cleared later within its setup window: 96
       timing-check violations at slow and 42 at fast in the switch
       simulation of run 11, none at a synchronizer's first stage.
     - medium
     - The mux enable domains take ``core_rst_n`` in a rising-edge and a
       falling-edge stage and clear the enables just after a falling edge.
       Stopped flags a full period later assert the core reset, so core and
       the partitions are cleared while no clock edge is in flight.
       ``res_valid`` and ``afe_convert`` are held low by the port
       (specification 6.1, 6.2).
     - switch simulation of the routed netlists at slow and fast, with
       judged timing checks; bench checks of the core edges and the stream
       outputs in a core reset
     - closed


5 Changes for area and power
============================

Release 1.2 changes the RTL at two places, each motivated by the power
report of release 1.1 (run 13). Neither changes a port, a register's
value at any edge or the schedule, and each is covered by the runs named
in its row.

.. list-table:: Area and power
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-12
     - A lane writes every weight back in every sample, also where its
       update is 0. In the release 1.1 workload 71% of the samples do not
       adapt, so writes that change nothing draw 18.3 mW of the block's
       140.9 mW (run 13f).
     - low
     - A weight is written only where its update is not 0, or as 0 in the
       first sample of a segment (specification 2.4). A skipped write
       leaves the stored word, which equals the one that would have been
       written.
     - every bench run (the weights reach ``y`` and the results);
       equivalence of each netlist with the new RTL; sign-off power
     - closed
   * - DR-13
     - The top's load-enable registers are clocked on every core edge of
       a frame while their value rarely changes: 1,369 registers draw 7.1
       of the top's 11.2 mW of register power, and their feedback
       multiplexers take about 2,800 cells (run 13e).
     - low
     - Each bank of the top's units that loads on a condition has a clock
       gate of its own, and its registers load on every edge of the gated
       clock (specification 5.5). Each gate's enable is formed from
       registers or from a port register's valid signal, is also true in
       reset, and each gate takes
       ``test_mode``. The clock tree balances the gated banks against
       the other registers of their branch.
     - every bench run, the clock-switch and four-state simulations, the
       scan shift through every chain, equivalence, sign-off power and
       the clock tree check
     - closed

6 Release 1.3
=============

Release 1.3 adds spare cells to both levels and makes ECO 1 on them in
metal alone (specification 11). The findings on release 1.2 and on ECO 1
are listed below with the runs that cover them.

.. list-table:: Release 1.3
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-14
     - The mux output's high phase is 3.751 ns at slow in release 1.2, 1 ps
       over the specification's 3.75 ns. A small change of load behind the
       output stage can break the switch simulation's criterion.
     - medium
     - Release 1.3 gave 3.754 / 3.758 ns at every corner, 4 ps of margin
       (run 17c). The layout of release 2.0 gives 3.755 / 3.757 ns at slow
       and typical and 3.756 / 3.756 ns at fast, 5 ps of margin (runs 20d
       and 21). The mux's cells and placement rules are unchanged, so the
       last picosecond comes from the new placement, not from a fix.
     - clock-switch netlist simulation at slow, typical and fast
     - closed
   * - DR-15
     - Control mutant 95 (``tap_shift`` without its step term) survives the
       mutation run. The status snapshot copies the tap delays while a
       delay load runs, so the mutant can be read at ``TAP_DELAY`` (run 16).
     - low
     - The ECO 1 bench reads ``TAP_DELAY`` back to back over line-locked
       delay loads, which only the mutant can make read 1.
     - ``make proof-line-sync`` (equal wherever the unit is idle),
       ``make proof-line-sync-status`` (the counterexample), the ECO 1
       bench's ``linelock`` run
     - closed
   * - DR-16
     - Spare cells change the placement, so the partition's hold at
       ``scan_in`` and the worst clock-path transition, both thin in
       release 1.2, can get worse.
     - medium
     - Partition hold +0.068 ns and clock-path transition 0.204 ns at
       slow, by three settings of the top's clock stage (specification
       5.4, run 17b).
     - sign-off slack, clock slew check
     - closed
   * - DR-17
     - Firmware does not see a refused write where the bus bridge drops
       ``PSLVERR``.
     - medium
     - ECO 1 adds ``IRQ_STATUS.REFUSED`` and its enable in metal alone on
       spare cells (specification 11.3).
     - the ECO 1 bench's refusal checks in the ``commands`` run, its
       register image in every run, the ECO's equivalence and sign-off
       (run 18)
     - closed
   * - DR-18
     - A write whose setup phase falls on the first rising pclk edge after
       ``presetn`` is released meets ``PREADY`` low from the reset
       synchronizer, so it takes a wait state, loses ``PSLVERR`` in it and
       is stored even where the field rules refuse it. An APB master that
       leaves reset on the same ``presetn`` drives ``PSEL`` one edge later,
       so this needs a master that starts the setup inside the cycle of
       the release. Seen in a bench probe on release 1.3's RTL, with and
       without ECO 1.
     - low
     - Release 2.0: an access phase held by ``PREADY`` registers the read
       data and the refusal again, and a transfer stores or sets
       ``REFUSED`` only as it completes (interface 3).
     - ``tests/apb_reset``: every writable register written, refused where
       the field rules allow it and read at 13 release phases, on the RTL
       and the final netlists without and with delays; its case fails on
       release 1.3's port
     - closed
   * - DR-19
     - ECO 1's two registers (``REFUSED`` and its enable) are on no scan
       chain in release 1.3, so their logic is not tested in production.
     - low
     - Release 2.0 holds them in the RTL, so synthesis maps them to scan
       flops and the stitch puts them on a chain of the APB branch like
       every other register.
     - scan shift simulation and the floorplan check of the chains on the
       2.0 layout
     - closed
   * - DR-20
     - ECO 1's reroute changed Metal5, which also carries the straps,
       although its guides ended at Metal4, so a metal-only change can
       touch one more mask than planned.
     - low
     - ECO 2's stage routes the touched nets up to Metal4 in a session
       where every other wire is held as fixed special wiring, and splices
       them into the released DEF, so Metal5, Via4, TopVia1 and TopMetal1
       stay as released (run 23b).
     - the [frozen] table of ``prx_part_eco2`` and ``prx_part_eco2_a147``,
       and the layer-by-layer GDS comparison ``make eco2-xor``, whose case
       fails on a changed Metal5 strap and an added Via4
     - closed
   * - DR-24
     - The GDS writer stores the time of writing, so a layout written
       again with the same shapes differs from the released file, and a
       byte compare cannot show that the released top is unchanged.
     - low
     - An unchanged layout is judged on the DEF's bytes and on a
       layer-by-layer comparison of the GDS cells. ECO 2's top keeps
       release 2.0's DEF byte for byte, and its GDS differs from 2.0's
       only inside the partition cell, on Metal1 to Metal4 and Via1 to
       Via3 (run 23c).
     - ``make eco2-xor`` (``scripts/gds_xor.py`` with its case
       ``tests/cases/gds_xor``), the [frozen] table of ``prx_top_eco2``
       and ``prx_top_eco2_a147``
     - closed
