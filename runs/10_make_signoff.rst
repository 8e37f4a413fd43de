.. ---------------------------------------------------------------------------
.. 10_make_signoff.rst  make signoff of the resized layout from a clean checkout
.. ---------------------------------------------------------------------------

=============================================================
Run 10: make signoff of the resized layout, clean checkout
=============================================================

``make signoff`` ran as one command on a fresh clone of commit af05b84,
with an empty build folder. The layout is that of 47be1a4, whose figures
``runs/signoff.csv`` records; a clean run of each earlier flow of this
work gave final DEFs identical to its working build's. Two earlier clean
runs, of b9b3323 and d7f5455, stopped at own checks (run record 09, 09e
and 09f).
The steps and their results are given in the following table.

==================  ========  ====================================================
Step                Time      Result
==================  ========  ====================================================
layout              306 s     both levels from RTL to GDS and views
signoff_part        516 s     SIGNOFF PASS prx_part, record included
signoff_top         679 s     SIGNOFF PASS prx_top, record included
flat_timing         702 s     9 of 9 mode and corner runs pass
clock_tree          601 s     9 of 9 pass
clock_slew          749 s     9 of 9 pass
reset               412 s     6 of 6 pass
layout_figures      6 s       utilization, channels, no TopMetal2
own_simulations     738 s     FAIL: the switch netlist runs fail their judged checks
==================  ========  ====================================================

Sign-off
--------

The worst slack of each mode is given in the following table (ns,
extracted, 5% OCV), partition / top.

===========  ==================  ==================  ==================
Mode         Setup, slow         Setup, fast         Hold, fast
===========  ==================  ==================  ==================
func_a       +1.129 / +0.593     +2.658 / +2.552     +0.081 / +0.108
func_b       +1.666 / +0.562     +3.035 / +4.003     +0.081 / +0.108
scan_shift   +28.312 / +13.771   +29.290 / +17.465   +0.060 / +0.114
===========  ==================  ==================  ==================

The partition's thinnest margin is hold in scan_shift at the fast corner,
+0.060 ns (run 08: +0.061 ns). IR drop is 0.065% in the partition and
0.103% in the top; the top draws 141.0 mW with the partitions'
29.98 mW each. DRC and LVS are clean at both levels.

Outline and size
----------------

================================  ===================================  =====================
Figure                            Run 10                               Run 08
================================  ===================================  =====================
Partition die                     1,060.32 x 1,103.76 um               1,041.60 x 1,084.86 um
Partition die area (goal)         1,170,338 um2 (1,155,000-1,185,000)  1,129,990 um2
Starting / final utilization      52.96% / 55.22%                      54.82% / 57.55%
Top die                           4,398.24 x 1,474.20 um, 2.98:1       4,317.60 x 1,455.30 um
Top die area (goal)               6,483,885 um2 (at most 6,700,000)    6,283,403 um2
Channels                          38.88 um                             36.96 um
Placed cells, partition / top     19,850 / 19,062                      20,219 / 19,386
================================  ===================================  =====================

Own checks
----------

- Flat timing: setup +0.442 ns (func_b, slow), hold +0.081 ns (fast),
  in 9 of 9 runs (run 08: +0.374 and +0.067 ns).
- Clock tree: insertion 5.005 ns (func_b, slow) against 5.1 ns (run 08:
  5.072 ns); skew 0.644 ns across the block and 0.430 ns inside a
  partition (run 08: 0.517 and 0.316 ns).
- Clock slew: 21,577 pins in func_a and func_b, 21,538 in scan_shift,
  worst 0.226 ns at slow (the results branch of the top), 0.182 ns at
  typical and 0.153 ns at fast, against 0.25 ns.
- Reset: ``res_valid`` low 3.665 ns and ``afe_convert`` 2.160 ns after
  ``core_rst_n`` falls at slow (run 08: 3.786 and 2.632 ns), against 5 ns.
- Layout: starting utilization 52.96%, channels 38.88 um, no TopMetal2 in
  either GDS.
- Simulations: the own checks' cases pass; scan shift passes through
  every chain at both levels with no timing-check violation; the
  four-state start passes on RTL, synthesis and the layout netlists; the
  clock switch passes on RTL. With slow- and fast-corner delays the switch
  bench passes (mux output phases 3.761 / 3.751 ns high / low at slow and
  3.759 / 3.753 ns at fast, against 3.75 ns; run 08: 3.756 / 3.756 ns), and
  the judged timing checks fail: 132 violations remain at slow and 43 at
  fast beyond the 24 listed first stages (specification 10.1). The step
  stopped there, so the idle power check did not run in it; it was run
  alone on the same build: idle ratio 5.12% of the sustained standard-cell
  power, against 15% (run 08: 5.08%).

Views against flat timing
-------------------------

``make boundary-slack`` on the working build of 47be1a4, the same layout
(func_a, slow; view / flat / difference, ns):

==========  =========  ====================  ====================
Group       Direction  Setup                 Hold
==========  =========  ====================  ====================
cm_psum     output     2.329 / 2.289 +0.040  1.345 / 1.375 -0.030
bc          input      1.498 / 1.564 -0.066  1.010 / 0.966 +0.044
ctl         input      1.068 / 1.120 -0.052  1.183 / 1.125 +0.058
acc         output     2.556 / 2.502 +0.054  1.030 / 1.070 -0.040
afe_data    input      1.451 / 1.367 +0.084  0.523 / 0.600 -0.077
rst_n       input      1.258 / 1.307 -0.049  2.619 / 2.568 +0.051
scan_out    output     0.894 / 0.893 +0.001  1.916 / 1.955 -0.039
==========  =========  ====================  ====================

The differences stay within the spread that the two ways show at the
typical corner (run record 09b), where the views' scale is 1. On the
build of run 08 the view was 0.183 ns optimistic on cm_psum at slow.
