.. ---------------------------------------------------------------------------
.. 17_base.rst  Release 1.3 base with spare cells
.. ---------------------------------------------------------------------------

=====================================
Run 17: release 1.3 base, spare cells
=====================================

The base of release 1.3 is release 1.2 with spare cells at both levels
(specification 11.1) and the layout settings that the new placement
needed. RTL, bench and constraints are those of release 1.2. The figures
below are from the working build, whose final layouts are byte-identical
to those of run 19 (``make signoff`` on a fresh clone of commit b760cc9),
and release 1.2's from run 15.

17a Spare cells
===============

Each level holds 9 groups of 18 spare cells (162) and the tie cells that
serve them, 52 in a partition and 54 in the top after sharing. The groups
stand at the middle of each share of 600 registers of a unit, for example
``apb0`` at 1,772.8 / 1,317.6 um and ``apb1`` at 2,929.5 / 1,389.5 um over
the two halves of the APB registers. They are placed after the scan stitch
and fixed after the first legalization, so no later step moves them, and
the gates are kept from repair. The registers' clock pins are tied, so
the spares draw leakage only (0.000 mW in the power groups).

17b Clock-path transition
=========================

The first layout with spares failed the clock slew check at slow: 0.313 ns
at ``clkbuf_leaf_0_u_clock_entry_line_clk/A``, 19 pins over 0.25 ns. A
``buf_4`` of the line unit's tree drove 1.13 mm of wire to four leaves whose
span, 783 um, stayed under the 800 um at which a tree buffer took the
largest size. Three settings of the top's clock stage mend this class:

- A tree buffer whose loads span more than 500 um takes ``buf_16``.
- A tree net that reaches farther than 900 um from its driver puts its far
  half behind a ``buf_16`` relay halfway to them (3 relays).
- The root of a bank gate's tree takes ``buf_8`` in place of the tree
  builder's ``buf_16``. The gate has one drive strength, and with the
  500 um rule alone the gate of ``u_results.g_bank[1].u_bank`` read
  0.250 ns at its root 150 um away.

=====================================  ==================  ==================
Clock-path transition, worst           Release 1.2         1.3 base
=====================================  ==================  ==================
slow                                   0.239 ns            0.204 ns
typical                                0.156 ns            0.133 ns
fast                                   0.132 ns            0.113 ns
=====================================  ==================  ==================

17c Mux output phases (R-11)
============================

The mux output is the NAND2 ``u_merge`` behind the NAND2 ``u_gate_a``. A
rising edge of ``clk_a`` reaches the output through the port's rise, the
gate's fall and the merge's rise, and a falling edge through the port's
fall, the gate's rise and the merge's fall. The high phase is half the
period less the difference of the two sums. The stage delays at slow, from
the timing arcs of the final layouts with the flow's slow SPEF, are given
in the following table (ps, rising edge / falling edge of the port).

===========================  ==================  ==================
Stage at slow                Release 1.2         1.3 base
===========================  ==================  ==================
``clk_a`` port wire          44.5 / 38.4         47.6 / 41.1
``u_gate_a`` (A to Y)        84.8 / 60.8         83.8 / 60.4
``u_merge`` (A to Y)         85.2 / 111.2        92.9 / 122.4
Difference of the sums       4.1                 0.4
Exact high / low phase       3.7519 / 3.7601 ns  3.7558 / 3.7562 ns
===========================  ==================  ==================

The port's rise is the slower edge because the clk_a port net also feeds
the clk_a reset synchronizer's first flop, which global placement puts
about 100 um from the entry (95 um of the net's 172 um in release 1.2),
and each NAND2 output is slower to fall than to rise. The merge output carries the gap wire ahead of
``u_core_func``, which was set to cancel the difference, and on the 1.3
base it carries more load, so the merge's fall grows more than its rise
and the difference falls from 4.1 to 0.4 ps. The switch simulation rounds
each delay of the SDF to whole picoseconds, and the four rounded arcs of an
edge leave 2 ps, so it measures 3.754 / 3.758 ns at slow, typical and fast
(release 1.2: 3.751 / 3.761 ns at slow, 3.752 / 3.760 ns at typical and
3.755 / 3.757 ns at fast). At slow the margin is 4 ps, against 1 ps in
release 1.2, and 1 ps short of the 5 ps that the release asks, at every
corner.

Three layouts were tried to close the last picosecond. None was kept:

- The clk_a synchronizer's first flop, the only load of the port outside
  the mux, held in the row beyond the mux's clk_a inverter at the clock
  stage. It shortens the port wire, but the routed repair rounds then
  ended with hold misses of up to -0.082 ns and two clock-slew misses in
  the flow's own timing.
- The same flop in the hand-placed entry rows. The mux output read
  3.755 / 3.757 ns at slow but 3.754 ns at typical, and ``core_clk_out``
  fell under its stated minimum phases.
- A gap of 21.12 um in place of 16.32 um ahead of ``u_core_func``. The
  mux output read 3.756 / 3.756 ns at fast, but the clock-path transition
  rose to 0.248 ns at slow, over release 1.2's 0.239 ns, and the layout
  was left there; its slow and typical switch runs did not complete.

On release 1.2's layout the first of these gives 3.756 / 3.756 ns at slow,
3.755 / 3.757 ns at typical and 3.756 / 3.756 ns at fast, with the port net
cut to 91 um, at 20 ps less top setup; on the 1.3 base it broke hold as
above. Across nine placements of that trial the top's worst setup moved
from -0.367 to +0.716 ns against release 1.2, its hold from +0.055 to
+0.102 ns and the clock-path transition from 0.228 to 0.268 ns, even where
the trees came out the same, which is the scale of the flow's run-to-run
noise at the top. The switch SDF is written without case analysis
(``tests/switch/write_sdf.tcl``, held as released), so ``u_merge``'s delays
take the slower of its two input slews; with ``enable_a`` held at 1 as in
func_a, the timing arcs give a high phase up to 2 ps shorter. The item
stands in ``signoff/pending``.

17d Comparison with release 1.2
===============================

The following table compares the base with release 1.2. Cells are counted
by ``make census``, power by ``make power-groups`` from sign-off's power
run, slacks by ``make worst-paths`` and sign-off.

=========================================  ========================  ========================
Figure                                     Release 1.2 (run 15)      1.3 base (run 17)
=========================================  ========================  ========================
Placed cells, partition / top              19,284 / 16,148           19,925 / 16,543
Spare cells and ties, partition / top      0 / 0                     214 / 216
Placed cells without spares, block         93,284                    95,171
Cells at synthesis, partition / top        15,617 / 9,683            15,617 / 9,694
Repair buffers, partition / top            2,231 / 2,778             2,353 / 2,788
Hold cells, partition / top                1,150 / 845               1,249 / 860
Clock-tree cells, partition / top          752 / 1,356               759 / 1,464
Power, block                               106.31 mW                 108.56 mW
Partition: SRAMs / registers / clock /     11.61 / 6.02 / 2.37 /     11.61 / 6.00 / 2.77 /
combinational                              3.69 mW (23.69)           3.74 mW (24.11)
Top: SRAMs / registers / clock /           1.59 / 3.86 / 5.65 /      1.59 / 3.88 / 6.17 /
combinational                              0.47 mW (11.57)           0.48 mW (12.11)
Setup func_a slow, functional              +1.075 / +0.720 / +0.649  +1.028 / +0.657 / +0.647
(partition / top / flat)
Setup func_a slow, scan data               +1.639 / +0.742 / +0.671  +1.447 / +0.617 / +0.638
Setup func_b slow, functional              +3.979 / +3.432 / +3.432  +3.932 / +3.385 / +3.385
Setup func_b slow, scan data               +1.639 / +0.733 / +0.661  +1.447 / +0.958 / +0.895
Hold fast (partition / top / flat)         +0.030 / +0.070 / +0.070  +0.068 / +0.098 / +0.071
Insertion; skew block / partition          4.918; 0.598 / 0.392 ns   4.750; 0.488 / 0.277 ns
Static IR drop, partition / top            0.083% / 0.104%           0.075% / 0.119%
=========================================  ========================  ========================

Several figures move by more than the run-to-run noise of the flow:

- The partition places 427 more cells besides its spares. The spares go
  in after global placement, so legalization, repair and the tree see a
  new placement. The design repair adds 100 more wire-length buffers and
  the hold repair 190 more buffers and 79 fewer delay cells, which takes
  the partition's hold from +0.030 to +0.068 ns (R-13).
- The top's tree has 108 more cells and draws 0.52 mW more, from the
  ``buf_16`` buffers on long nets and the relays of 17b. The partition's
  tree draws 0.40 mW more for larger leaf buffers (14,793 against
  13,236 um2). The block's power is 2.1% above release 1.2.
- The insertion delay and skew fall with the new tree of the top.

17e Unchecked
=============

The typical-corner switch run, ``make census``, ``make power-groups`` and
``make worst-paths`` are reports outside ``make signoff`` and ran on the
working build. The stage delays of 17c come from the timing arcs, not from
the simulation.
