.. ---------------------------------------------------------------------------
.. 14_area_power.rst  Trials of the area and power recovery
.. ---------------------------------------------------------------------------

======================================
Run 14: area and power recovery trials
======================================

Run 14 takes the causes that run 13 measured one at a time, each judged
on the placed and clock-tree databases before routing, and the kept ones
through routing and sign-off. The trials were laid out in working builds
from release 1.1's synthesis, with the thread count pinned at 4. Cell
counts are placed standard cells without fill and decap cells, as
sign-off's ``placed_cells`` gives them. The figures of the kept layout
come from its sign-off runs (``signoff run`` on each level) and from
``make census``.

14a Tie cells
=============

Each tie cell served one constant pin: 779 in a partition (most of them
at the SRAMs' test, mask and unused data inputs) and 825 in the top. The
flow now joins the loads of the tie cells of one kind into groups of at
most 8 pins (the kit's fanout limit) within 60 um of the group's first
pin, keeps one tie cell per group at the group's middle, and removes the
others (``share_ties``).

The first trial shared 644 of the partition's tie cells after placement,
and setup repair gave every pin its own tie cell again. The shared nets
are now kept whole against repair. A tie cell has no timing arc, and a
group of 8 SRAM pins and 60 um of wire loads it with about 0.05 pF, so
sign-off's electrical check passes. The partition keeps 114 tie cells and
the top 144.

14b Buffers from timing-driven placement
========================================

Most of the repair buffers (1,379 in a partition, 1,947 in the top) are
kept from the buffering that timing-driven global placement does.
Run 13 traced the partition's setup buffers to their drivers: 405 sit on
one net, the reset of 2,794 flops, and 555 more on nets of 9 to 32 loads,
which the fanout limit of 8 forces into trees. Two trials tested whether
the placement buffers were needed:

======================================  ===========  ===========  ========  ==========
Partition trial                         Clock stage  Final        Hold      Setup (layout)
======================================  ===========  ===========  ========  ==========
Release 1.1                             19,688       19,853       752       +1.13 ns
Placement leaves the netlist alone      (not kept)   20,316       949       \-
Slack given back for area               (not kept)   19,634       1,091     +0.22 ns
Tie cells shared alone                  19,597       \-           1,025     +1.42 ns
======================================  ===========  ===========  ========  ==========

With the netlist left alone in placement, the repair after it put in
1,835 buffers in 655 nets, more than placement had. Giving slack back for
area (in placement and in every setup repair after it) saved 219 cells in
the partition for 0.9 ns of setup slack, and in the top traded 1,920
placement buffers for 982 slew buffers and left +0.27 ns of setup at the
layout's own estimate. Neither was kept.
These buffers serve the fanout limit and the wires, not spare slack.

14c Wire length
===============

Placement repairs wires over 500 um. With no length limit the partition
came out 73 cells larger at the clock stage (19,670 against 19,597), as
the slew repair then buffered the same nets. The limit is kept, and
specification 5.6 gives its reason with the other electrical limits.

14d Hold cells
==============

The partition's hold repair of the AFE inputs gives them 0.30 ns beyond
their budget, and placed 584 cells there (1.5 for each of 396 inputs),
mostly the short delay cells. Hold repair now takes the longest delay
cell alone (``sg13g2_dlygate4sd3_1``). Release 1.1 met flat hold at the
AFE capture registers by 0.209 ns at worst at the fast corner (a flat
timing session on run 12), so the margin came down:

=========  ==============  ==================================================
Margin     AFE hold cells  Top's worst hold at fast
=========  ==============  ==================================================
0.30 ns    584             +0.050 ns, not at the AFE ports (release 1.1)
0.15 ns    386             -0.007 ns at 5 AFE ports (layout timing), refused
0.20 ns    504             +0.104 ns (sign-off of the first gated top)
=========  ==============  ==================================================

The top cannot delay these words, since no row lies beside the
partitions' south pins. In one top layout its repair after routing kept
its full 0.10 ns margin there too and padded the AFE nets with 1,219
cells. The top's hold repairs now keep 0.03 ns in hand at the AFE ports
and the full margin elsewhere. The next layout's repair of the routed
database, started by 20 ends under its 0.03 ns floor, padded 1,467 ends
that met hold to the full margin. That repair now mends only the ends
under the floor, and up to it: 275 cells in the kept layout.

14e Outline
===========

The partition's floorplan takes the growth that placement adds to the
synthesized and scan-swapped area, measured on the placed partition:
16,346 um2 with shared tie cells, against 21,410 um2 in release 1.1. The
outline is now 1,056.00 x 1,099.98 um (1,161,579 um2) and starts at
52.93%. The top follows: 4,382.40 x 1,470.42 um (6,443,969 um2), 2.98
to 1, with 39.36 um channels.

14f Weight writes
=================

A lane wrote every weight back in every sample, 71% of them unchanged
(run 13f). It now writes only where the update is not 0, or the 0 of a
segment's first sample (specification 2.4, DR-12). The partition's
sign-off power fell from 29.978 mW to 23.686 mW, its SRAMs from 17.78 to
11.48 mW.

14g Register gates in the top
=============================

The top's 1,541 load-enable registers of the core domain now sit behind
33 clock gates (specification 5.5, DR-13). At synthesis the top fell from
12,542 to 9,683 cells, since the enable multiplexers went. Laid out with
the gated nets added to the tree builder's list, the first tree spread
the top's registers from 4.18 to 5.04 ns at slow (0.86 ns across the
block, against 0.8): the tree builder balanced no gated tree against the
registers beside it, so the gates' registers came late. Two changes
followed:

- The other registers of a branch that feeds bank gates go behind a
  buffer of their own, which stands for a gate, and the balancing of the
  top's branches takes each bank gate and each such buffer as the head of
  a branch.
- The results branch spans the die, and one buffer for a partition's
  width of registers left that group at 5.13 ns. The groups are now 500
  um wide.

The clock tree check with the layout's own extraction then gives 4.915 ns
of insertion and 0.612 ns of skew across the block at slow (4.918 and
0.598 ns with sign-off's parasitics in run 15).

14h Result
==========

The kept changes give the figures in the following table (sign-off on the
working build of 3e2822f, whose final DEFs run 15 reproduces).

=========================  ==================  ==================
Figure                     Release 1.1         Kept changes
=========================  ==================  ==================
Placed cells, partition    19,850              19,284
Placed cells, top          18,882              16,148
Placed cells, block        98,282              93,284
Power, partition           29.98 mW            23.69 mW
Power, block               140.92 mW           106.31 mW
Setup, func_a, slow        +1.129 / +0.853 ns  +1.075 / +0.717 ns
Hold, fast                 +0.060 / +0.050 ns  +0.030 / +0.070 ns
=========================  ==================  ==================

Setup and hold are given for the partition and the top. The power target
(at least 10% below 140.92 mW) is met by 24.6%. The cell target of at most
86,000 is missed by 7,284 cells after three kept changes on the cells
(14a, 14d, 14g) and three trials that did not pay (14b twice, 14c), and
stands in ``signoff/pending``.
