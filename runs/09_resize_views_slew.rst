.. ---------------------------------------------------------------------------
.. 09_resize_views_slew.rst  Outline, corner views, clock slew and timing checks
.. ---------------------------------------------------------------------------

====================================================================
Run 09: outline at 53%, corner views, clock slew and judged checks
====================================================================

These runs decided the changes between run 08 and run 10. Each was made in
the working build with ``make layout`` and the project's own checks, with
the commit whose files it ran named in each section. The figures of the
final layout are in run record 10.

09a Outline sized from the placed area (042897e)
================================================

The partition's outline was sized from the synthesized area and the scan
swap. Run 08 placed 612,277 um2 of cells and SRAMs against the floorplan's
estimate of 590,867 um2 and started at 54.82%. The floorplan now adds the
difference of 21,410 um2, which placement adds (port buffers, tie cells
and slew repair). The results are given in the following table.

=====================  ==============================  ==============================
Figure                 Run 08                          Run 09a
=====================  ==============================  ==============================
Partition die          1,041.60 x 1,084.86 um          1,060.32 x 1,103.76 um
Partition die area     1,129,990 um2                   1,170,338 um2 (goal 1,155,000
                                                       to 1,185,000)
Starting utilization   54.82%                          52.96%
Final utilization      57.55%                          55.22%
Top die                4,317.60 x 1,455.30 um          4,398.24 x 1,474.20 um
Top die area           6,283,403 um2                   6,483,885 um2 (goal at most
                                                       6,700,000)
Channels               36.96 um                        38.88 um
TopMetal1 pitch        77.04 um                        73.28 um
=====================  ==============================  ==============================

Flat timing passed in 9 of 9 runs (setup +0.536 ns, hold +0.078 ns), and
the clock tree check in 9 of 9 (insertion 4.980 ns, skew 0.664 ns across
the block and 0.430 ns in a partition). A first flat run in the same build
reported hold misses of up to 2.81 ns on chain hops into partition 0 and
setup figures unlike every later run. The same sessions run again on the
same files passed. The cause of the first result was not found; other runs
used the machine and the repository's check folders at that time.
The sign-off command gave 29 and 29 passed checks, failing only ``record``
(the die area had changed) and, at the top, ``levels`` on that account:
partition setup +1.129 ns and hold +0.060 ns, top setup +0.499 ns and hold
+0.078 ns.

09b Views on each corner's parasitics (042897e)
===============================================

The partition's and the top's Liberty views were written from nominal
extraction at every corner. ``extract_wires`` now scales each corner's
capacitance as sign-off does. ``make boundary-slack`` gives the worst slack
through each group of partition pins in the top's timing with the views
(view) and in flat timing (flat), and the difference view less flat, at
func_a and the slow corner (ns). Before is the build of run 08, after the
build of run 09a.

==========  =========  ==================  ==================  ==================  ==================
Group       Direction  Setup before        Setup after         Hold before         Hold after
==========  =========  ==================  ==================  ==================  ==================
cm_psum     output     1.509/1.326 +0.183  1.548/1.508 +0.040  1.056/1.163 -0.107  0.886/0.924 -0.038
bc          input      1.075/1.052 +0.023  1.261/1.314 -0.053  1.020/0.969 +0.051  1.451/1.407 +0.044
ctl         input      1.375/1.448 -0.073  2.093/2.151 -0.058  1.284/1.202 +0.082  1.667/1.611 +0.056
acc         output     2.190/2.064 +0.126  2.896/2.844 +0.052  1.061/1.139 -0.078  0.960/0.996 -0.036
afe_data    input      1.429/1.339 +0.090  1.233/1.304 -0.071  0.579/0.654 -0.075  0.696/0.633 +0.063
rst_n       input      1.053/1.121 -0.068  1.461/1.511 -0.050  2.234/2.154 +0.080  3.379/3.328 +0.051
scan_out    output     0.535/0.403 +0.132  0.898/0.897 +0.001  1.858/1.807 +0.051  1.664/1.735 -0.071
==========  =========  ==================  ==================  ==================  ==================

At the typical corner, where the scale is 1 both times, the two ways
already differ by 0.03 to 0.07 ns, which is the method's own spread: the
afe_data budgets count from the mean register arrival, which the two
sessions compute over different registers, and the top's 5% derate also
acts on the view's arcs. Against that, the view was optimistic by up to
0.18 ns on cm_psum before and is within 0.07 ns in either direction after.
The scan_in row (+1.2 ns) is no view error: the top's ``set_max_delay -to
u_part*/scan_in*`` ends the path at the pin only where the partition is a
view. The fast corner and func_b show the same picture (``compare.rpt`` of
each build).

09c Clock-path slew (042897e, then 9834cc9)
===========================================

With the 0.25 ns limit in the SDCs, ``make check-clock-slew`` on build 09a
failed at slow, typ and fast: 0.288, 0.240 and 0.204 ns at two leaf
buffers of the NCO branch. They clocked only scan lockup latches, which
stood beside the capturing element of their chain, up to 1 mm from the
NCO's registers, on one wire from a 16x buffer.

Buffering the long wires of the top's own trees after the tree builder
(``repair_clock_nets`` at 400 um, with the trunk, gates and H-tree kept)
put 57 buffers on 20 nets and spread the top's own registers from 3.65 to
5.51 ns at slow (1.86 ns of skew, insertion over 5.1 ns), since it delays
sinks inside a branch that the balancing moves only as a whole. It was
taken back. Placing each lockup latch beside the element that launches
into it, in a cluster of its own branch, gave 0.197 ns at slow with the
top's registers at 4.235 to 4.864 ns.

09d Judged timing checks in the switch simulation (a9a1891)
===========================================================

On the build of run 08 the switch simulation, with the checks of the 24
listed synchronizer first stages removed, left 154 violations at slow and
54 at fast (14 before the removal changed the fast run's path), all after
``core_rst_n`` edges. Two were design faults, fixed in a9a1891: recovery
at the second stage of an acknowledge synchronizer reset straight from
core, and setup at a status copy whose source the core reset cleared in
flight. On the build of a9a1891, 101 violations remain at slow and 48 at
fast (specification 10.1), and the run fails. The scan simulations have
none.

09e Clock-path slew of the top's own root (b9b3323, then 5cfff69)
=================================================================

A first ``make signoff`` on a clean checkout of b9b3323 passed sign-off at
both levels, flat timing and the clock slew check, and failed the clock
tree check: 5.199 ns insertion and 1.076 ns of skew across the block at
slow, at the CM branch. With the clock-path limit in the SDC, the repair
after the top's balancing had put three buffers (0.67 ns) on the own
root's wire to the CM branch. The run was stopped there; its layout was
identical to the working build's.

Moving that repair before the balancing alone made the balancing see one
branch behind the repair's buffers for several clock gates, and the top's
registers spread from 4.02 to 5.21 ns. With the repair's buffers counted as
part of the own root, each clock gate heads a branch again: the flat clock
tree check gives 4.714 ns insertion and 0.628 ns of skew across the block
at slow, the clock slew check 0.210 ns at worst, and flat timing +0.712 ns
setup (func_b, slow) and +0.081 ns hold (func_a, fast) on the working build
of 5cfff69. Run 10 is the clean ``make signoff`` of that flow.

09f Scan outputs in the four-state start (d7f5455, then bf61676)
================================================================

A clean ``make signoff`` of d7f5455 passed sign-off at both levels (record
included), flat timing, the clock tree, clock slew, reset and layout
checks, and failed the four-state start of the layout netlists:
``scan_out[2]`` was unknown from 1.2 us on, in all three seeds. The
partition's chain 2 now ends on ``g_lane[0].u_lane.weight_q[20]``, which
registers the read of a weight bank that no segment has written yet; the
datapath does not use such a read, but the chain showed it at the port.
Each scan output of the top now leaves through an AND with ``test_mode``.
On the working build of bf61676 the four-state start of the layout
netlists passes, and flat timing (+0.444 ns setup, +0.081 ns hold), the
clock tree (4.983 ns insertion, 0.599 ns skew across the block) and the
clock slew (0.213 ns) pass at the corners run.
