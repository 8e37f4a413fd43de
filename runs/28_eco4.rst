.. ---------------------------------------------------------------------------
.. 28_eco4.rst  ECO 4, line edges outside a segment, metal change
.. ---------------------------------------------------------------------------

=====================================================
Run 28: ECO 4, line edges outside a segment, in metal
=====================================================

Release 2.2 ignores ``line_sync`` edges in the drain after the flush that
ends a frame, but the line unit still takes edges in the other sequencer
states in which no period runs. An edge between a START and its prime
period closes the last frame's open line across the idle time and can set
a short L. An edge between the flush before an in-frame switch and the next
segment start can complete an L after the switch's conversion has been
decided, so that L stays in the old protocol's rate. Both come from the
line unit's running input, which ECO 3 made ``running && state != S_DRAIN``
and which is still 1 in S_LOAD, S_SWITCH, S_CONVERT, S_SETTLE and the S_RUN
cycle before ``segment_start``.

ECO 4 adds the sequencer's period kind to that input, so edges count only
from a segment's start, which sets the kind, to the end of its flush,
which clears it (``eco/eco4/rtl.patch``, specification 2.8). The change is
made in metal on ECO 3's final top. The figures are those of the working
build at commit d777edb, whose layouts ``make signoff`` makes again from
committed files (run 29).

28a Tests before and after the mend
===================================

Two tests were added to the bench (``tb/README.rst`` 2.5). At the end of
``frame``, after a frame of 15 lines that leaves one period counted, a
frame is started and one edge placed 6, 14, 22, 30 or 38 ns after the pclk
edge that ends the ``CTRL`` write. At the end of ``switch``, 15 lines end
in the segment's last sample before an in-frame SWITCH, and one edge falls
55, 70 or 85 ns after the end of the flush period, from A to B and from B
to A. Each case follows a core reset, so no L is kept from the case before.
The first test expects no L. The second accepts no L or 31 converted (22
from A, 43 from B).

The bench was run by the sign-off command on both copies of the sources,
``--only design,bench``. On ECO 3's copy (``make eco3-src``,
``signoff/prx_top_eco3.toml``) it fails in exactly the two runs:

.. code-block:: text

   FAIL  bench        16 of 18 items passed, 42 s
     fail run/test=switch,seed=3: BENCH FAIL 2 errors, after: ERROR 415073000: STATUS and LINE_PERIOD
       after a line edge 70 ns after the flush of a switch from A read 0x13 and 31, ...
     fail run/test=frame,seed=7: BENCH FAIL 4 errors, after: ERROR 399361000: STATUS and LINE_PERIOD
       after a line edge 14 ns after START read 0x11 and 31, ...

On ECO 4's copy all 12 runs pass (``PASS bench 18 of 18 items passed``).
The same four sign-off runs that recorded release 2.3 (section 28c) run the
bench on ECO 4's RTL and the gate simulation on ECO 4's final netlist, and
pass both. Run directly by the simulator with seeds 1 to 10 at
``+period_ns`` 7.512 and 6.781 (``build/sweep4``), the results are given in
the following table.

==========  ===========  ====================  ====================
Sources     ``clk_a``    ``frame``             ``switch``
==========  ===========  ====================  ====================
ECO 3       7.512 ns     10 of 10 fail         10 of 10 fail
ECO 3       6.781 ns     10 of 10 fail         10 of 10 fail
ECO 4       7.512 ns     10 of 10 pass         10 of 10 pass
ECO 4       6.781 ns     10 of 10 pass         10 of 10 pass
==========  ===========  ====================  ====================

Over the 40 failing runs the START test reports 87 errors and the switch
test 63. ECO 3 reads 0x11 or 0x13 with L = 31 where it fails, and on ECO 4
every case reads no L. Not every offset catches ECO 3 on every seed. The
seeds that each offset fails on ECO 3 are given in the following table, of
10 at each period.

===============================  ===========  ===========
Edge                             7.512 ns     6.781 ns
===============================  ===========  ===========
START, 6 ns                      5            7
START, 14, 22 and 30 ns          10 each      10 each
START, 38 ns                     8            7
Switch from A, 55 ns             1            7
Switch from A, 70 ns             10           10
Switch from A, 85 ns             9            6
Switch from B, 55 and 85 ns      0            0
Switch from B, 70 ns             10           10
===============================  ===========  ===========

From B an edge 55 ns after the flush reads 43 on ECO 3, which is 31
converted and accepted, and one at 85 ns reads no L. The 70 ns cases and
the START cases at 14 to 30 ns fail ECO 3 on every seed, so each test fails
it on every seed (tb/README.rst 4).

28b A new top run, tried first
==============================

The change was first laid out as a new run of the top with ECO 3's flow
and ECO 2's partition, as ECO 3 was. Its flow timing at 147.456 MHz fell to
+0.006 ns at slow (0.264 ns on ECO 3), on the recovery path of
``u_reset.u_core_sync.stage2`` through a chain of about 50 repair buffers
to a result bank. Its clock tree missed the insertion limit:

.. code-block:: text

   clock: own registers aimed at 4.709 ns, latest branch at 5.610 ns, 0 common cells of 0.134 ns
   eco: 24 violations before the first round
   FAIL a133 func_a slow core insertion 5.104 ns at most 5.1, at u_results.g_bank[3].u_bank.dump_word[1]$_DFF_PP0_/CLK

The partitions' pins landed 0.04 ns later than on ECO 3, and bank 3's dump
registers stood far from their gate. A one-gate change does not need a new
placement, so that run was left (it is not kept) and the change was made in
metal, where ECO 3's clock tree and timing stay as signed off.

28c Metal change
================

``eco/eco4/eco.tcl`` finds the raw edge and the idle decode of the period
kind by function in ECO 3's netlist and puts the nearest spare ``mux2_1``
between the raw edge and its one load, the four-input gate of the edge's
other terms. The stage's lines read as follows.

.. code-block:: text

   eco_signals: edge: 1 nets, _00753_
   eco_signals: idle: 1 nets, _00694_
   eco: net294 crosses spare_results1_mux2_1_0 and is routed again
   eco: net3947 crosses spare_results1_mux2_1_0 and is routed again
   eco: net6400 crosses spare_results1_mux2_1_0 and is routed again
   eco: raw edge _00753_ into _07693_ now through spare_results1_mux2_1_0, idle decode _00694_
   eco: 1 spares used, 7 nets touched, 6 wires taken up
   eco_route: 18090 nets held, 7 touched
   eco_splice: 7 nets taken from build/prx_top_eco4/eco/routed.def, 1 of them new, 18123 nets in build/prx_top_eco4/eco/spliced.def

The first try freed only the four nets whose pins change. The router then
left one short on Metal2 at the mux, between the spare's tie net and the
held wire of a scan-enable net (``net6400``) that passes over the cell,
after 28 rounds. The stage now also frees the signal nets whose wires cross
the spare on Metal1 or Metal2, and the edit list's bound was raised from 5
to 8 before the second run, with the sign-off goal. The second run routed
with no violation.

The spare stands 222 um from the edge gate and the idle decode comes about
490 um from the sequencer. The slack through the changed pins, at the
layout's grade (147.456 MHz) in func_a, is given in the following table
(``build/prx_top_eco4/eco/timing_*.tsv``).

====================================  =============  =============
Pin, check                            ECO 3          ECO 4
====================================  =============  =============
Edge gate input, setup, slow          +3.667 ns      +1.367 ns
Edge gate input, hold, fast           +0.371 ns      +0.617 ns
Spare's select, setup, slow           (spare)        +1.367 ns
Spare's select, hold, fast            (spare)        +0.931 ns
====================================  =============  =============

``make eco4-xor`` compares the result with ECO 3's. The GDS differs in 11
of 11,832 cell layers, all of them allowed (Metal1 to Metal4, Via1 to
Via3), and the DEF in 7 nets, on Metal1 to Metal4, with no special net
changed. The AFE pin order equals ECO 3's. The synthesized top is proved
equal to the patched RTL (``make eco4-equiv``), and the sign-off command's
equiv and rtl checks pass on the final netlist.

28d Sign-off
============

Each configuration was signed off with ``--record`` on the working build.
All four give SIGNOFF PASS, in func_a, func_b and scan_shift at the slow,
typical and fast corners. The partition's layout is ECO 2's and its
figures are release 2.2's. The frozen check counts 0 cells added, removed,
moved or resized and 7 nets rerouted, against a bound of 8. The top's
figures are compared with release 2.2's (run 27) in the following table.

======================================  ====================  ====================
Figure, top                             Release 2.2           Release 2.3
======================================  ====================  ====================
Setup func_a, slow, 133.12 / 147.456    +0.683 / +0.318 ns    +0.683 / +0.318 ns
Setup func_b, slow, 133.12 / 147.456    +1.050 / +0.319 ns    +1.050 / +0.319 ns
Hold, fast                              +0.076 ns             +0.075 ns
Workload power, 133.12 / 147.456        107.68 / 117.60 mW    107.69 / 117.61 mW
Static IR drop                          0.141%                0.142%
Placed cells                            16,692                16,692
Mutation survivors                      15, 17, 18, 20, 95,   15, 17, 18, 20, 95,
                                        101                   101
======================================  ====================  ====================

The survivors are those of release 2.2, argued or proved in
``tb/README.rst`` 5. Control mutant 101 stands at ``prx_sequencer.sv:190``
on ECO 4's sources, and ``make proof-sequencer-eco4`` proves it equivalent
there (induction over 4 steps). The drain term of the line unit's running
input is implied by the kind term, since the kind is ``KIND_NONE``
throughout the drain, and no mutant of it was drawn. The own checks on
release 2.3 run in ``make signoff`` (run 29).
