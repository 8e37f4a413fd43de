.. ---------------------------------------------------------------------------
.. 01_first_placement.rst  First placement of both levels
.. ---------------------------------------------------------------------------

=============================
Run 01: first placement
=============================

Both levels were synthesized from the first full RTL (commit 497d387) and
placed at 7.512 ns on the designed floorplans, with scan flops swapped in
and the chains stitched. Timing was read at the slow corner with 5% OCV and
the specification's uncertainty, before and after one round of setup
repair.

The partition met its target before any timing repair, with the lane
multiplier as its worst path (``u_refs.tap_cur`` to ``product_low_q``, 27
stages, +0.46 ns). The top missed by 1.77 ns before repair. Its worst paths
are listed in the following table.

=======  ========================================================  ===============================
Slack    Path                                                      Cause
=======  ========================================================  ===============================
-1.77    ``u_reset.u_core_sync.stage2`` to ``u_part3/rst_n``        5.3 ns of repeaters across the die
-1.74    ``u_part3/acc_valid`` to result memory 3 ``A_ADDR``        write control built in the centre
-0.46    ``u_sequencer.protocol`` to ``u_line_sync.product[33]``    24 stages of the L conversion
-0.34    ``u_sequencer.cycle[0]`` to ``u_cm.read_address[7]``       16 stages and 3.2 ns of wire
=======  ========================================================  ===============================

The figures before and after the repair round are given in the following
table.

=========  ==============  ==============  ===============
Level      WNS before      WNS after       Utilization
=========  ==============  ==============  ===============
prx_part   +0.461 ns       +1.314 ns       52.9% at floorplan
prx_top    -1.767 ns       +0.381 ns       81.6% of the strip
=========  ==============  ==============  ===============

The RTL was changed at each cause (commit e10e72d): each partition
re-synchronizes its reset locally, each result memory has its own write and
read control beside it, the history read address is registered a cycle
earlier, and the L conversion adds two 9-bit halves on two cycles. The
functional-mode timing of the scan chains was not yet bounded in this run,
so paths through scan data pins (down to -4.1 ns) were read apart from the
functional ones.
