.. ---------------------------------------------------------------------------
.. 26_eco3.rst  ECO 3, three top faults mended and the top laid out again
.. ---------------------------------------------------------------------------

=========================================================
Run 26: ECO 3, the top's status and line faults, new top
=========================================================

Release 2.1 has three faults in the top's logic, which release 2.0 shares:
the status fields read the state from before a core reset after
``CORE_RESET`` clears, a ``line_sync`` edge in a frame's drain closes a line
with a short count, and ``TAP_DELAY`` reads another tap's delay while
line-locked delays load. Its clock tree also meets the 5.1 ns insertion
delay only as a maximum, with the earliest core sink at 4.179 ns. ECO 3
mends the three faults in a patch on the top (``eco/eco3/rtl.patch``,
``eco/README.rst``) and lays the top out again around ECO 2's partition,
with clock scripts that level the partitions' clock pins. The partition is
not laid out again. The figures are those of the working build at commit
f7859d0 (tests) and 2ff86ef (layout scripts), whose layouts ``make
signoff`` makes again from committed files (run 27).

26a Tests before and after the mend
===================================

Each fault has a test in the bench run where it fits (``tb/README.rst``
2.4). The bench was run by the sign-off command on both copies of the
sources, ``--only lock,design,bench``. On release 2.1's copy (``make
eco2-src``, ``signoff/prx_top_eco2.toml``) the bench fails in exactly the
three runs, each with its own message:

.. code-block:: text

   FAIL  bench        15 of 18 items passed, 42 s
     fail run/test=resets,seed=4: BENCH FAIL 5 errors, after: ERROR 450606000: STATUS reads
       0x13 189 ns after a core reset of 1450 ns in protocol B, with CORE_RESET 0, expected 0
     fail run/test=frame,seed=7: BENCH FAIL 1 errors, after: ERROR 240601000: LINE_PERIOD after
       line edges in the frame's tail reads 31 with PERIOD_VALID 1, expected 0 and 0
     fail run/test=linelock,seed=8: BENCH FAIL 2 errors, after: ERROR 671562000: TAP_DELAY[4]
       reads 187 at 160 ns from the segment start, expected 184 before the load or 12 after it

On ECO 3's copy (``make eco3-src``, ``signoff/prx_top_eco3.toml``) all 12
runs pass (``PASS bench 18 of 18 items passed, 41 s``), and the same holds
with ``signoff/prx_top_eco3_a147.toml``. Run directly by the simulator with
seeds 1 to 20 at ``+period_ns`` 7.512 and 6.781, each of the three runs
failed 40 times of 40 on release 2.1 and passed 40 times of 40 on ECO 3.
The bench of the sign-off configurations runs ``clk_a`` at 133.12 MHz at
both grades, so those direct runs are the only 147.456 MHz evidence for
the bench.

In ``resets`` the stale snapshot stands for about one pclk cycle, so only
``STATUS`` catches it: the reads of ``OVERRUN_COUNT``, ``LINE_PERIOD`` and
``TAP_DELAY`` that follow come after it and pass on release 2.1 too.

26b Clock tree
==============

The partition gates stand east of the H-tree's centre, clear of the
channel between the SRAMs, so the branches to the western partitions are
longer by twice that shift and the eastern pair clocked about 0.22 ns
early. In release 2.0 this put partition 3's weight SRAM at 4.179 ns, 0.12
ns below the 4.3 ns that a window of the block's skew limit under 5.1 ns
allows. The clock stage now puts ``sg13g2_buf_2`` cells at the end of each
earlier branch, measured on global routes, until the pins are level. Its
lines read as follows.

.. code-block:: text

   clock: u_part0 pin at 3.273 ns, 0.068 ns before the latest, +1 cells
   clock: u_part1 pin at 3.342 ns, 0.000 ns before the latest, +0 cells
   clock: u_part2 pin at 3.164 ns, 0.178 ns before the latest, +2 cells
   clock: u_part3 pin at 3.121 ns, 0.221 ns before the latest, +2 cells
   clock: 5 pin buffers of 0.181 ns
   clock: partitions at 4.552 ns with 6 trunk cells of 0.246 ns, +0 needed

The first estimate of 0.11 ns a cell, taken from the ECO stage's padding
beside a gate, gave partition 0 a cell that the measured 0.181 ns would
have left out. The ECO stage also takes out a padding cell that
legalization puts more than 20 um from its load, and its last round only
takes padding away (run 22, 22c). It began with 4 violations, took out two
cells placed far from bank 2's dump gate, and ended with one branch out of
balance:

.. code-block:: text

   eco: 4 violations before the first round
   eco: clock_branch7653 stood beyond 20.0 um from its load and is taken out
   eco: clock_branch7818 stood beyond 20.0 um from its load and is taken out
   eco: branch u_results.g_bank[2].u_bank.dump_valid$_DFF_PP0_/CLK at 4.477 ns against 4.667 ns
   eco: 1 violations after round 3

The clock tree check now also judges the earliest core sink at slow
against 4.3 ns. On release 2.0's top, which release 2.1 keeps, it fails:

.. code-block:: text

   FAIL a133 func_a slow core insertion 4.179 ns at least 4.3, at u_part3/g_lane[1].u_lane.u_weight_bank.u_macro/A_CLK

The check's figures on both layouts, from its own extraction at slow, are
given in the following table.

=============================================  =========================  =========================
Figure (slow, late)                            Release 2.0 / 2.1          ECO 3
=============================================  =========================  =========================
Core sinks, func_a: earliest, mean, latest     4.179, 4.537, 4.840 ns     4.376, 4.689, 4.820 ns
Core sinks, func_b: earliest, mean, latest     4.191, 4.549, 4.852 ns     4.394, 4.707, 4.838 ns
Skew across the block                          0.661 ns                   0.444 ns
Earliest sink of partition 0 / 1 / 2 / 3       4.402 / 4.424 / 4.226 /    4.525 / 4.376 / 4.505 /
                                               4.179 ns                   4.475 ns
Skew inside a partition                        0.294 ns                   0.294 ns
Worst clock-path transition, func_a            0.230 ns                   0.178 ns
=============================================  =========================  =========================

On the routed layout the padded partitions clock 0.10 to 0.15 ns after
partition 1, which the clock stage's estimate had level. The latest sink
is now in partition 0 (4.820 ns), and the earliest is partition 1's weight
SRAM.

26c Timing and size
===================

The flow's own reports on the final top, at the 147.456 MHz grade, read
+0.636 ns of functional setup at slow and +0.036 ns of hold at fast. The
worst hold is at the AFE inputs of the partitions, whose clock pins now
clock later; the top's repair keeps 0.03 ns in hand there by design
(``flow/config/prx_top_clock.tcl``). With scan paths counted, setup at slow
is +0.264 ns at a ``scan_in`` port, timed by its maximum delay, and +0.309
ns from partition 2's ``scan_out`` into its lockup latch, which the two
padding cells moved 0.36 ns later.

The top places 16,692 standard cells against release 2.0's 17,017: 954
hold cells (1,111), 300 branch padding cells and 5 pin buffers. The block
then places 96,108 cells with its spares, still above the release limit of
86,000 (``signoff/pending``).

26d Run and not run
===================

The three tests ran in the bench of both copies and by the simulator at
both periods. The top was laid out once with the committed scripts, and
the clock tree and clock slew checks ran on it and on release 2.0's top
with their own extraction. No second layout was tried, and the pin
buffers' first estimate was not changed to the measured delay.
