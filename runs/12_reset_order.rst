.. ---------------------------------------------------------------------------
.. 12_reset_order.rst  Core reset after the stop, release 1.1
.. ---------------------------------------------------------------------------

==============================================
Run 12: core reset after the stop, release 1.1
==============================================

Run 12 is ``make signoff`` on a fresh clone of commit 2df9b6a with an
empty build folder, followed by ``signoff run --release`` on both levels
in the same build. The partition's layout is that of run 11 to the byte
(its final DEF is unchanged), and the top is laid out again for the new
reset order of specification 6.1. The runs that decided the change are
described first.

12a Cause
=========

In run 11 the clock-switch simulation of the routed netlists left 96
judged timing-check violations at slow and 42 at fast, every one a setup
check within 10 ns of a ``core_rst_n`` assertion (run 11, 11c). The port
reset reached the flops of core and the partitions over about 2 ns while
core still ran, and the mux stopped core only at the next falling edge.
So a flop cleared early changed the data of a flop whose clock edge was
still on its way, or which was cleared later. The cause is the clear
arriving while clock edges are in flight, not the spread itself: the
partition trial of 11e, which times the spread, still left 7 and 7 in
the top.

12b Stop first, then clear (9e99f8b)
====================================

``core_rst_n`` now acts in the order of specification 6.1. The mux
enable domains take it on the clock, so the enables are cleared just
after a falling edge and core gives at most one more rising edge. A
stopped flag on each side rises a full period later, and only then is the
core synchronizer cleared, and with it core and the partitions. The last
core edge has crossed the tree (about 5 ns) at least 6 ns before. ``res_valid``
and ``afe_convert`` are held low by the port through a gate, and the pclk
synchronizer of the core reset status is asserted on pclk. The
partition's RTL is unchanged.

A first form took the port in a single rising-edge stage in each mux
domain, whose half period to the falling edge let the enables follow one
edge sooner. On its working build the switch runs left no violation at
either corner, but sign-off's crossings check failed it:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_reset.u_clk_a_sync.stage1: stage 1 of 2
   (u_reset.u_clk_a_sync.stage1) must feed one flip-flop of its own clock and
   nothing else, and feeds u_clock_entry.u_mux.enable_a, u_clock_entry.u_mux.stopped_a, ...

A crossing entry takes no fewer than two stages, so the second stage was
added on the falling edge, and the enables are cleared through their clear
pins just after that edge, which keeps the single extra core edge. The
mutant draw of the first form left two new survivors on 30: the stopped
flags stuck off (core cleared at once) and a mux synchronizer's second
stage without reset. The bench gained checks of the core edges and of the
stream outputs in a core reset (4e517b9), which catch the first; the
second form's draw sets the other aside, and the top's mutants pass at 26
of 30.

The working build of 4e517b9 gave SIGNOFF PASS at the top after the
record (6f973bf), and the switch runs leave no violation beyond the listed
first stages, as given in the following table.

=======  ==========  ===========================  ==========
Corner   Reported    Before 50 ns                 Remaining
=======  ==========  ===========================  ==========
slow     596         596 (power-up from X)        0
fast     29          29                           0
=======  ==========  ===========================  ==========

12c First clean run (6f973bf)
=============================

A ``make signoff`` on a fresh clone of 6f973bf passed the layout, both
sign-off runs (record included), flat timing, the clock tree, the layout
figures, the port model and the hand-off, and failed three own checks.
The switch runs passed at both corners with no violation beyond the
listed stages, and the mux phases at slow were 3.756 ns high and low.

- Clock slew: 0.275 ns at slow at ``clkbuf_2_1_0_u_clock_entry_results_clk/A``
  (limit 0.25 ns). A root net of the results branch runs about 1 mm each
  way from a ``sg13g2_buf_8``, and the placement estimate of the clock
  stage's repair had passed it. Run 11 had 0.243 ns at the same branch's
  root buffer. The clock stage then cut clock wires longer than 500 um
  (``repair_clock_nets``, fb6512e), and the working build read 0.228 ns at
  worst.
  A slew margin of 20% on the repair was tried first, and left 0.267 ns.
- Reset: 5.846 ns from ``core_rst_n`` to ``res_valid`` at slow. The check
  took the latest fall through the flops' clear arcs, and that path now
  carries the core clear, which comes only after the stop. With the
  reset branch of the layout dropped, it is long. The check now times the
  gate that holds the outputs low, with the clear arcs left out
  (fb6512e), and reads 0.746 ns on the working build.

- Scan shift of the top: two recovery checks at 0.108 ns, at
  ``u_clock_entry.u_mux.stopped_b`` and ``u_reset.u_clk_b_sync.stage2``.
  Both flops have no reset; their tied reset pin and their clock, the
  inverter of the held ``clk_b``, leave X together at power-up. Every
  chain shifted correctly. The first ``scan_clk`` edge comes at 40 ns, so
  the run is now judged from 10 ns (e0cc613), with the power-up violations
  counted and named.

A second clean run, on 350cbed, was stopped in its top sign-off once the
scan shift's failure was read.

12d Clean run on e0cc613
========================

The third clean run passed the layout, both sign-off runs and both
release runs, flat timing and the clock slew (0.228 ns at slow), and
failed the clock tree check at slow:

.. code-block:: text

   FAIL func_a slow core insertion 5.165 ns at most 5.1, at u_results.g_bank[0].u_bank.read_data[30]$_DFF_PP0_/CLK
   FAIL func_a slow core skew across the block 1.036 ns at most 0.8, 4.130 to 5.165 ns over 13240 pins

The cut at 500 um had put a buffer stage into the results branch, which
the balancing cannot take back, since it only delays the earlier
branches. The two buffers of the tree on nets that span more than 800 um
and are not of the largest size (both on the results branch, a 2,049 um
and an 881 um net, each on a ``sg13g2_buf_8``) now take
``sg13g2_buf_16`` instead, and no wire is cut (435041c). The working build
gives 0.230 ns of clock slew, 4.769 ns of insertion and 0.641 ns of skew
at slow (func_a, own extraction).

The top was recorded again on the working build of fb6512e (350cbed):
setup +0.713 ns and hold +0.064 ns, against +0.830 and +0.110 before.

Run 12
======

The steps of ``make signoff`` on 2df9b6a and the two release runs are
given in the following table. Its final DEFs equal those of the working
build of 435041c, on which the top was recorded.

==================  ========  ======================================================
Step                Time      Result
==================  ========  ======================================================
layout              245 s     both levels from RTL to GDS, views and pin order
signoff_part        358 s     SIGNOFF PASS prx_part, record included
signoff_top         505 s     SIGNOFF PASS prx_top, rebuilt, levels and record included
flat_timing         491 s     9 of 9 mode and corner runs pass
clock_tree          518 s     9 of 9 pass
clock_slew          575 s     9 of 9 pass
reset               308 s     6 of 6 pass
layout_figures      6 s       utilization, channels, no TopMetal2
port_model          261 s     16 of 16 interfaces within tolerance
own_simulations     861 s     scan, four-state, switch (RTL, slow, fast) and idle pass
handoff             115 s     hand-off set of both levels, 36 of 36 read back
release, partition  393 s     SIGNOFF PASS prx_part, release true
release, top        553 s     SIGNOFF PASS prx_top, release true
==================  ========  ======================================================

The release runs ran in the same build while the own checks ran.

Sign-off
--------

The worst slack of each mode is given in the following table (ns,
extracted, 5% OCV), partition / top.

===========  ==================  ==================  ==================
Mode         Setup, slow         Setup, fast         Hold, fast
===========  ==================  ==================  ==================
func_a       +1.129 / +0.853     +2.658 / +2.512     +0.081 / +0.050
func_b       +1.666 / +1.201     +3.035 / +3.522     +0.081 / +0.050
scan_shift   +28.312 / +13.634   +29.290 / +17.339   +0.060 / +0.050
===========  ==================  ==================  ==================

The partition is unchanged to the picosecond. The top gains 0.18 ns of
setup at slow in func_a and 0.55 ns in func_b, and loses 0.052 ns of hold
at fast (+0.050 ns, the thinnest hold margin of the block). IR drop is
0.065% in the partition and 0.141% in the top (run 11: 0.129%); the top
draws 140.9 mW. The top places 18,882 cells (run 11: 19,426), the block
98,282.

Own checks
----------

The figures of the own checks, against run 11, are given in the following
table.

================================  =======================  =======================
Figure                            Run 12                   Run 11
================================  =======================  =======================
Flat setup / hold                 +0.882 / +0.050 ns       +0.566 / +0.081 ns
Insertion (func_b, slow)          4.775 ns                 4.996 ns
Skew, block / partition           0.642 / 0.430 ns         0.654 / 0.430 ns
Clock slew, slow / typ / fast     0.230 / 0.176 / 0.147    0.243 / 0.179 / 0.146
Reset, res_valid / afe_convert    0.649 / 1.049 ns         4.194 / 3.118 ns
Mux phases, slow (high / low)     3.755 / 3.757 ns         3.761 / 3.751 ns
Mux phases, fast (high / low)     3.756 / 3.756 ns         3.758 / 3.754 ns
Switch violations, slow / fast    0 / 0                    96 / 42
Idle ratio                        5.08%                    5.24%
================================  =======================  =======================

The reset figures are now the gate path of specification 6.2, where run
11's went through the clear arcs of the output registers. The clock slew
at slow is at ``u_clock_entry.u_results_gate.u_gate/GCLK``, 20 ps under
the limit.

``make boundary-slack`` on the working build of 435041c, whose layout is
run 12's, puts the partition views within 0.083 ns of flat timing at
every group of partition pins in func_a at slow (afe_data input, +0.083 ns
setup, -0.077 ns hold), except ``scan_in``, whose setup the view reads
1.225 ns optimistic (run 10: 1.166 ns); only the shift uses that pin, and
sign-off times scan_shift flat.

The port model is at most 6 ps optimistic at any interface. In func_b at
slow it reads ``afe_convert`` and ``res_valid`` 5.8 and 6.4 ns
pessimistic. There the flat session's worst path to both ports is the one
from ``core_rst_n`` through the gate, which the SDC bounds by 7.512 ns and
which binds before the clocked path at 96 MHz, while the model's figure is
the clocked path, so the difference is not the model's error. The script
does not yet leave the reset port's paths out of the flat side.

Not run or still weak
---------------------

- ``presetn`` is still asserted at any phase of pclk (specification 10.1).
- The switch simulation's SDF is extracted at nominal capacitance at
  every corner.
- The top's hold at fast is +0.050 ns.
- A final timing report of one working-build layout (scan_shift, typical)
  stopped once on a bus error and passed when run again; the clean runs
  did not meet it.
