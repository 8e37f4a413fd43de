.. ---------------------------------------------------------------------------
.. 08_make_signoff.rst  make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==========================================
Run 08: make signoff from a clean checkout
==========================================

``make signoff`` ran as one command on a fresh clone of commit 2d6d5ff,
with an empty build folder. It synthesized and laid out both levels, ran
the sign-off command on the partition and then the top, and ran the
project's own checks on the final layouts with the sign-off runs'
parasitics. The steps and their results are given in the following table.

==================  ========  ====================================================
Step                Time      Result
==================  ========  ====================================================
layout              220 s     both levels from RTL to GDS and views
signoff_part        419 s     SIGNOFF PASS prx_part, 29 checks
signoff_top         614 s     SIGNOFF PASS prx_top, 31 checks
flat_timing         557 s     9 of 9 mode and corner runs pass
clock_tree          572 s     9 of 9 pass
layout_figures      5 s       utilization, channels, no TopMetal2
own_simulations     867 s     scan, four-state, switch and idle power pass
==================  ========  ====================================================

The first clean run, on commit a504fab, ended differently: the top's
``record`` check failed with setup +0.266 ns against the +0.927 ns
recorded, and a wire length 2% longer. The top's synthesis had read the
partition's placed views only where they already existed, and a clean
``make layout`` never builds them, so the clean top was synthesized
against bare ports, while the working build still held views of an older
placement. Commit 2d6d5ff makes the views a prerequisite of the top's
synthesis. The top was then rebuilt and recorded in the working build, and
this run's final DEF of the top is identical to that build's.

Sign-off
--------

The worst slack of each mode at the top is given in the following table
(ns, extracted, 5% OCV). The worst setup path at the slow corner is a
recovery check of the synchronized core reset at a result bank register.

===========  ==============  ==============  ==============
Mode         Setup, slow     Setup, fast     Hold, fast
===========  ==============  ==============  ==============
func_a       +0.523          +2.325          +0.087
func_b       +0.526          +3.778          +0.087
scan_shift   +15.404         +17.976         +0.087
===========  ==============  ==============  ==============

The partition's figures are those of runs 03 and 07: setup +0.988 ns
(func_a, slow), hold +0.061 ns (scan_shift, fast), 20,219 placed cells,
57.5% utilization and 0.065% static IR drop. The top has 19,386 placed
cells (12,512 at synthesis), 0 router violations, DRC and LVS clean, 0.20%
static IR drop and 142.1 mW in the workload. Both runs passed their
``record`` check against ``runs/signoff.csv``.

Own checks
----------

============================  ===============================================
Check                         Result
============================  ===============================================
flat timing, func_a/b         setup +0.374 ns (slow), hold +0.067 ns (fast)
flat timing, scan_shift       setup +15.404 ns, hold +0.067 ns
insertion delay, slow         5.072 ns (func_a), 5.069 ns (func_b)
skew across the block, slow   0.517 ns
skew in a partition, slow     0.316 ns at most
starting utilization          54.82% (53% planned)
channels                      36.96 um between each pair of partitions
TopMetal2                     0 shapes in either GDS
scan shift                    every chain: 349 or 350 cycles in a partition,
                              1,732 to 1,737 at the top, as stitched
four-state start              RTL and synthesized netlists, 3 seeds each
clock switch, RTL             3 seeds, shortest mux phase 3.756 ns
clock switch, slow delays     pass, mux phases 3.756 ns high and low
clock switch, fast delays     pass, mux phases 3.756 ns high and low
idle ratio                    5.08% of the workload's standard-cell power
============================  ===============================================

The clear arcs of the reset were also timed by hand on this layout (slow
corner, nominal wires): ``core_rst_n`` reaches ``res_valid`` in 3.65 ns and
``afe_convert`` in 2.56 ns, and removal at the fast corner keeps 0.76 and
0.49 ns.

The switch simulations count timing-check violations from the cell
models without judging them: 226 at slow and 39 at fast after the first
microsecond, at the status synchronizer's first stage and in bursts at the
random-phase resets. ``make check-sim`` also ran the good and bad inputs
of the scan, four-state, idle-power and switch checks, and each bad input
failed as expected. The four-state start on the layout netlists was not in
``check-fourstate`` at this commit, so it was run on the same build
afterwards (``make check-fourstate-layout``): 3 seeds pass with no unknown control output. It is part of
``check-fourstate`` from the next commit.

The reset assertion check (``scripts/reset_check.tcl``, commit db8aa99)
was added to ``make signoff`` after this run and run on the same build with
the sign-off parasitics (``make check-reset CHECK_SPEF=signoff``). All 6
runs pass, func_a and func_b giving the same figures, which are listed in
the following table (ns from the fall of ``core_rst_n``, at most 5.0).

=======  ==============  ================
Corner   ``res_valid``   ``afe_convert``
=======  ==============  ================
slow     3.786           2.632
typ      2.313           1.638
fast     1.494           1.078
=======  ==============  ================

Not run here
------------

``make signoff`` does not run CI's own-check cases, mutants outside the
sign-off command, or the equivalence of the placed partition; CI runs
those. The SDCs set no clock-path slew limit, so no clock slew check runs.
