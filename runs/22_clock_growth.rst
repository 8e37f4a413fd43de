.. ---------------------------------------------------------------------------
.. 22_clock_growth.rst  Cause of release 2.0's clock skew and slew growth
.. ---------------------------------------------------------------------------

=================================================
Run 22: release 2.0's clock skew and slew, traced
=================================================

Release 2.0's layouts (run 21, commit 25e3798) read a skew across the
block of 0.661 ns and a worst clock-path transition of 0.230 ns at slow,
against 0.488 and 0.204 ns on release 1.3's (run 19, commit b760cc9). Run
22 traces both figures in the two builds. No layout was made and no flow
script was changed. The figures are late arrivals in func_a at the slow
corner at 133.12 MHz, and the 147.456 MHz reports of run 21 read the same.

22a Cause
=========

Both figures come from one place, the two gated dump branches of result
bank 3 (``u_results.g_bank[3].u_bank``). The top's ECO stage
(``flow/prx_top/eco.tcl``) balances every gated branch against the
partitions once more on the routed layout, by adding ``buf_2`` padding
cells ahead of the branch's gate, at the gate, or by taking them away. In
run 21 the rows under bank 3's SRAM, where its gates stand, had no free
site left after routing. The padding of the last round was legalized
159 um north of its gate, beyond the SRAM and its halo, and the last of
those cells drives a wire back over the SRAM to the clock stage's padding
beside the gate.

A padding cell beside its gate takes about 0.11 ns, which is the step the
balance counts by. Placed beyond the SRAM, a cell took 0.24 to 0.31 ns, and
the bank's branches swung from early to late and back. The stage stops
after ``route(eco_rounds)``, which is 3, and its last round added three
cells to each branch. The stage's own lines for the dump_data branch are
these:

.. code-block:: text

   eco: 36 violations before the first round
   clock: branch u_results.g_bank[3].u_bank.dump_data[0]$_DFF_PP0_/CLK   32 registers at 4.237 ns, +2 cells
   eco: 4 violations after round 1
   clock: branch u_results.g_bank[3].u_bank.dump_data[0]$_DFF_PP0_/CLK   32 registers at 4.860 ns, -3 cells
   eco: 5 violations after round 2
   clock: branch u_results.g_bank[3].u_bank.dump_data[0]$_DFF_PP0_/CLK   32 registers at 4.136 ns, +3 cells
   eco: 2 violations after round 3

The two violations left are bank 3's dump_data and dump_word branches,
and the stage passed with them. Release 1.3's ECO stage began with 8
violations and ended its second round with none.

The clock path of the latest register of the block on run 21's final
layout is given below from the padding on (fanout, capacitance in pF,
slew, delay and arrival in ns).

.. code-block:: text

   2  0.073  0.141  0.262  3.335 ^ clkbuf_leaf_7_u_clock_entry_results_clk/X (sg13g2_buf_4)
   1  0.003  0.034  0.197  3.533 ^ clock_branch8434/X (sg13g2_buf_2)
   1  0.003  0.029  0.103  3.635 ^ clock_branch8436/X (sg13g2_buf_2)
   1  0.069  0.228  0.251  3.886 ^ clock_branch8438/X (sg13g2_buf_2)
   1  0.003  0.040  0.216  4.102 ^ clock_branch6232/X (sg13g2_buf_2)
   1  0.005  0.036  0.112  4.214 ^ clock_branch6234/X (sg13g2_buf_2)
   1  0.013  0.096  0.186  4.399 ^ u_results.g_bank[3].u_bank.u_dump_data_gate.u_gate/GCLK (sg13g2_slgcp_1)
   1  0.046  0.056  0.161  4.561 ^ clkbuf_0__00498_/X (sg13g2_buf_8)
   6  0.086  0.053  0.142  4.703 ^ clkbuf_1_0__f__00498_/X (sg13g2_buf_16)
   7  0.028  0.043  0.136  4.839 ^ clkbuf_leaf_5__00498_/X (sg13g2_buf_8)
             0.043  0.001  4.840 ^ u_results.g_bank[3].u_bank.dump_data[30]$_DFF_PP0_/CLK

``clock_branch8434`` to ``8438`` stand at y = 1,292.76 um, 164 to 169 um
from the gate, and ``clock_branch6232`` and ``6234`` stand beside it. The
wire of 0.069 pF from ``clock_branch8438`` gives the worst clock-path
transition of the block, 0.230 ns at ``clock_branch6232/A``. The
dump_word branch carries the same three cells (``clock_branch8440`` to
``8444``, 167 to 172 um away) and gives the second worst pin, 0.210 ns at
``clock_branch6248/A``. The five cells take 0.879 ns, where release 1.3's
two cells ahead of the same gate take 0.218 ns (0.111 and 0.107 ns). The
bank's dump registers then clock at 4.829 to 4.840 ns, the latest sinks
of the block.

The rows under bank 3's SRAM (x 3,286 to 3,766 um, below its halo) held
68 hold cells after routing in run 21 and 45 in run 19, with 1.8 um2 of
filler left against 236 um2. The top's route stage put 383 hold cells in
against 283. Inserted at ``clock_branch6232`` on run 21's routed database
with every other cell locked, as the ECO stage locks them, three
``buf_2`` cells were legalized at y = 1,292.76 um, 158.8 to 161.2 um away.
On run 19's routed database the same three cells beside that release's
bank 3 gate were placed 13 to 26 um away, in the rows under the SRAM.

22b Skew across the block
=========================

The block's earliest register is the same in both releases, partition 3's
weight bank SRAM (``u_part3/g_lane[1].u_lane.u_weight_bank.u_macro``).
Bank 3's dump branches add 0.122 ns to the skew. Without them the latest
sink of release 2.0 is in partition 1 (4.718 ns) and the skew 0.539 ns.
The other 0.051 ns lie in the partitions. The H-tree's spread between the
partitions' clock pins grew by 33 ps, and the skew inside a partition,
laid out anew from the 147.456 MHz netlist, by 17 ps.

The trunk keeps six delay cells in both releases. Under the rule of the
nearest whole cell, release 2.0 would have taken a seventh (run 20), but
the top's own registers are aimed at the partitions' middle latency plus
``clock(own_offset)``, so the trunk moves the insertion and not the skew.
The trunk's output comes 63 ps earlier in release 2.0.

The figures of both releases are compared in the following table. Clock
pins are the inputs of each partition's root buffer.

============================================  =========================  =========================
Figure (func_a, slow, late)                   Release 1.3, run 19        Release 2.0, run 21
============================================  =========================  =========================
Skew across the block                         0.488 ns                   0.661 ns
Earliest sink, partition 3's weight SRAM      4.252 ns                   4.179 ns
Latest sink                                   4.741 ns (``u_part1``)     4.840 ns (bank 3)
Latest sink in a partition                    4.741 ns                   4.718 ns
Skew without bank 3's dump branches           0.488 ns                   0.539 ns
Clock pins of ``u_part3`` / ``u_part1``       3.192 / 3.399 ns           3.149 / 3.389 ns
Skew inside a partition                       0.277 ns                   0.294 ns
Trunk output                                  2.011 ns                   1.948 ns
Top's own registers                           4.433 to 4.606 ns          4.419 to 4.840 ns
Bank 3's registers                            4.475 to 4.552 ns          4.528 to 4.840 ns
Padding ahead of bank 3's dump_data gate      2 cells, 0.218 ns          5 cells, 0.879 ns
Worst clock-path transition                   0.204 ns                   0.230 ns
ECO rounds, violations before / after         2, 8 / 0                   3, 36 / 2
ECO padding cells added / taken away          11 / 0                     55 / 8
Top's hold cells, after routing / final       768 / 830                  803 / 1,111
Rows under bank 3's SRAM: hold cells, filler  45, 236 um2                68, 1.8 um2
============================================  =========================  =========================

Release 1.3's worst pin is ``clkbuf_0__00496_/A``, the root behind a bank
gate, and release 2.0's worst pin of that class is 0.196 ns at
``u_line_sync.u_convert_gate.u_gate/GCLK``. Run 19's report gives the
skew as 0.488 ns, where the README gives 0.487 ns.

22c Fix for the next layout
===========================

The following changes to the top's clock scripts are suggested and wait
for the next layout. None of them was tried.

- After each round's legalization, ``flow/prx_top/eco.tcl`` takes out
  again any padding cell (``clock_branch*``) that landed more than 20 um
  from its load, with ``drop_buffer``, and leaves its branch as it stands.
  A branch one step early costs about 0.11 ns of skew, while a cell
  beyond an SRAM cost up to 0.31 ns and a 0.23 ns edge.
- The last round only takes padding away, so that every cell the stage
  adds is measured by a later round, and the stage names the branches
  still out of balance when it ends.
- The clock stage keeps free sites beside the bank gates and their
  padding (``set_placement_padding -instances`` with a few sites on each
  side), so that the route stage's hold repair cannot fill the rows under
  the result banks' SRAMs.

With bank 3's five cells beside the gate at about 0.11 ns each, its dump
registers would clock near 4.5 ns, the skew would fall to about 0.54 ns,
set by the partitions, and the worst transition to 0.196 ns. These are
estimates from the stage delays above, not a layout.

22d Run and not run
===================

Timing sessions in ``sta`` loaded both levels of run 19 and run 21 as the
clock tree check loads them, with the final netlists and the sign-off
parasitics at slow, and reported the clock paths of the latest and
earliest sinks and the arrivals at the partitions' clock pins. The clock
and ECO stage logs, the own checks' clock tree and clock slew reports and
the top's DEFs after the clock, route and ECO stages and the final ones
were read. The placement trial of 22a ran on copies in memory of both
routed databases and saved nothing.

The following were not traced. The reason for the larger hold repair
under the result banks at the route stage was not found. After routing,
34 of release 2.0's 49 own branches read early enough to take padding in
the first ECO round (median 4.413 ns, against 8 of 50 in release 1.3),
and why they came out that early was not traced. The partitions' 51 ps
was not followed to a cell. At typical and fast the worst pin is
``clkbuf_3_1__f__00499_/A`` in the snapshot gate's tree (0.155 and 0.133
ns, against release 1.3's 0.133 and 0.113 ns), which was not traced
either.
