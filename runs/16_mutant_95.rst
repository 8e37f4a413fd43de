.. ---------------------------------------------------------------------------
.. 16_mutant_95.rst  Proof of the line unit against control mutant 95
.. ---------------------------------------------------------------------------

===========================================
Run 16: line unit against control mutant 95
===========================================

The top's control mutant 95 survives the mutation run of sign-off (run 15).
It takes the step term out of ``tap_shift`` in ``rtl/top/prx_line_sync.sv``,
so the tap register also shifts at step 0 of a line-locked delay load. Run
16 replaces the reasoning of run 15 with a proof on the released unit and a
mutant copy made from it. The mutant gives the same ``busy``, L and valid
bit in every cycle and the same delays whenever the unit is idle, with or
without the sequencer's rules. The status snapshot also copies the delays
while a load runs, and there the mutant differs, so mutant 95 can be seen at
``TAP_DELAY``. A bench test that kills it is part of ECO 1's bench patch,
and the released bench stays as it is.

16a What the mutant changes
===========================

A delay load runs steps 0 to 15. The delay sum is 8 at step 0 and grows by
L at every step, and the delay of each step is clamped to 1 to 255. The
released unit shifts at steps 1 to 15, so tap t ends with ``D_t``. The
mutant also shifts in the delay of step 0, which is always 1 since
``8 >> 4`` is 0. That value and every older delay leave at tap 1 by step 15,
so both end the load with the same delays. From the edge of step 0 to that
of step 14 the mutant holds its taps one place further down, with the 1 at
tap 15 - k after step k. No other register changes, since the gate enable
of the taps is the only reader of ``tap_shift``.

16b Readers of the line unit
============================

The outputs of ``prx_line_sync`` are read as listed in the following table.

==================================  ===============================  =====================================
Output                              Reader                           Cycles read
==================================  ===============================  =====================================
``busy``                            sequencer, ``S_SETTLE``          after each conversion
``line_period``, ``period_valid``   status snapshot, the unit's own  every cycle in which the snapshot is
                                    conversion                       free
``tap_delay``                       CM tap select                    cycles 1 to 15 of sample periods
``tap_delay``                       status snapshot, ``TAP_DELAY``   every cycle in which the snapshot is
                                                                     free, also while the unit is busy
==================================  ===============================  =====================================

A delay load starts at a segment start, in cycle 0 of the prime period, and
ends in its cycle 16, so the CM unit never picks a tap during one. The
snapshot of ``prx_cmd_sync.sv`` is taken whenever the APB side has copied
the last one, and takes no notice of ``busy``. The bench's ``linelock`` run
takes one every 14 core cycles on average (2,234 in 31,233 edges).

16c Proof
=========

``tests/proofs/line_sync_mutant`` holds the prover job. ``run_proof.py``
copies the released sources, makes ``prx_line_sync_mutant`` from
``prx_line_sync.sv`` by one substitution that must match exactly once, and
runs one task of ``line_sync_mutant.sby``. The miter drives both copies from
the same inputs, from reset. Each core cycle is two prover steps, so that
the unit's six latch clock gates are modelled as the kit's cell describes
them (enable latched while the clock is low). The sequencer's outputs are
registers on core and change only at a rising edge. ``line_sync``, the
configuration, ``test_mode`` and the reset are free in every step.

The assumptions of the tasks that take the sequencer's rules are listed in
the following table with the rule behind each.

=====================================================  ==========================
Assumption                                             Specification
=====================================================  ==========================
``rst_n`` low in the first step                        start from reset
``test_mode`` low                                      5.2
``config_load`` only after a cycle with no frame       3.3
running, and with the unit idle
``segment_start`` only with ``period_start`` and       3.1, 3.2
``running``
``period_start`` only while ``running``                2.8, 3.1
no ``convert`` while busy or at a segment start        2.8, 3.3
no ``segment_start`` while busy                        2.8, 3.3 (``S_SETTLE``)
=====================================================  ==========================

The induction is strengthened with these asserts: every register of the two
copies but the taps is equal, ``mode`` is never 3, ``step`` stays at or
below 15 in a load, and in a load at step s taps 17 - s to 15 are equal.
The last holds because both copies shift the same values from step 1 on.
With them the induction closes over two steps, one cycle.

The results are given in the following table (SymbiYosys 0.68, Yosys 0.69
with its slang front end, Yices 2.7.0, one task at a time on two cores).

===========  ===========  ======================  ====================  ===========  ==============
Task         Rules        Taps compared           Result                Base case    Time (3 runs)
===========  ===========  ======================  ====================  ===========  ==============
idle         all above    while ``busy`` is low   PASS, k-induction     24 steps     13 to 23 s
idle_free    reset only   while ``busy`` is low   PASS, k-induction     24 steps     12 to 16 s
status       all above    every cycle             FAIL at step 75       76 steps     185 to 238 s
===========  ===========  ======================  ====================  ===========  ==============

``busy``, ``line_period`` and ``period_valid`` are compared in every step of
every task. ``idle_free`` shows that no rule of the sequencer is needed for
the equal outputs, so dropping an assumption cannot make the proof fail.
The rules only keep the counterexample of ``status`` to inputs that the
sequencer may drive. ``make proof-line-sync`` runs ``idle`` and
``idle_free`` and passes only on two proofs, and ``make
proof-line-sync-status`` passes only on the counterexample at
``out_taps_always``. The logs and the trace are written to
``build/proofs/line_sync_mutant``.

The equivalence tool compares a netlist with its RTL and takes no rules on
the inputs, so this proof runs on the open prover.

16d Counterexample
==================

After reset the prover starts a frame whose first segment start (cycle 2)
loads the register delays of the reset configuration, 0 on every tap. It
gives 17 line edges two cycles apart with a few period starts among them,
restarts the frame twice, the second time with ``LINE_LOCKED`` set, and has
L valid at 4 (a quarter sample) in cycle 36. A segment starts in that cycle
with the unit idle, so a delay load begins. At the edge of step 0 the
mutant shifts in the 1, and in cycle 38 its tap 15 reads 1 where the
released unit's reads 0. The end of the trace, as ``run_proof.py`` prints
it, is:

.. code-block:: text

   cycle  segment_start  locked  valid      L   mode   step  delay_sum  taps that differ (released/mutant)
      36              1       1      1      4      0      0          0  none
      37              0       1      1      4      2      0          8  none
      38              0       1      1      4      2      1         12  15:0/1

A snapshot taken in cycle 38 copies the 1 into ``TAP_DELAY[15]``. On the
block the same holds at every line-locked segment start, at a START with L
valid and at each in-frame switch, and tap 15 - k holds the 1 after step k.

16e Bench test
==============

The bench test was first written as a patch of its own to a copy of the
bench, which added the run ``tapload`` (``+seed=13``). It starts a
line-locked frame on register delays of 101 to 135, waits for L, and then
writes 60 in-frame SWITCH commands, one early in each segment's first
symbol. From each command to 1 us after the next prime it reads
``TAP_DELAY[1]`` to ``TAP_DELAY[15]`` in turn, back to back, and every value
read must be a delay that the model had in use before or after that load.
The released unit moves only delays in use between taps, and the new
delays of L near 3.7 samples are 3 and up, so a read of 1 can only come
from the mutant. A run simulates about 1.6 ms of the 2 ms watchdog and
takes about 35 s.

The runs of the patched copy are summed up in the following table.

==========  ==========  =====================  ==================================
RTL         Seeds       Result                 Reads of 1
==========  ==========  =====================  ==================================
released    1 to 13     BENCH PASS on every    none
mutant 95   1 to 13     BENCH FAIL on every    1 to 8 a run, 48 in 780 loads
==========  ==========  =====================  ==================================

About 6% of loads show the 1, because a snapshot must fall in the cycle in
which the tap being read holds it. A seed would miss it in about 3% of runs
of 60 loads.

The sign-off allows a bench twelve runs that take under 40 s together in
Verilator, and the released bench already has twelve. ECO 1's bench patch
(``eco/eco1/tb.patch``) therefore takes the test into the ``linelock`` run
(``+seed=8``), with 8 loads after that run's own switch. Each read there
picks its tap from the step that the previous read shows, as section 2.2 of
the patched ``tb/README.rst`` describes. The two versions are compared in
the following table. The times are those of Verilator on the ECO 1 copy.

==========================  ============================  ============================
Figure                      ``tapload``, taps in turn     ``linelock``, taps by step
==========================  ============================  ============================
Loads in a run              60                            8
Loads that show the 1       48 of 780 (seeds 1 to 13)     217 of 320 (seeds 1 to 40)
Seeds that miss the mutant  none of 13                    none of 40
Run time in Verilator       11.3 s (seed 13)              3.0 s, 1.3 s without loads
==========================  ============================  ============================

``make eco1-bench-cases`` shows the ``linelock`` run failing on a copy of
the ECO 1 RTL with mutant 95 (``tests/cases/eco1_mutant_95``).

16f Bad cases
=============

``tests/cases/line_sync_proof/run.sh`` shows that the runner fails where it
must, with the results in the following table (3 min 30 s in all).

======================================  ==================  ============================================
Case                                    Task, depth         Result
======================================  ==================  ============================================
unchanged copy                          status, 24 steps    PASS, taps equal in every cycle (25 s)
load ends after step 14                 idle, 24 steps      UNKNOWN, so the run fails
load ends after step 14                 idle_free, 80       FAIL at ``out_busy``, step 65 (157 s)
substitution that matches nothing       idle                refused before the prover runs
status task with a 5 s time-out         status              TIMEOUT, so the run fails
prover tools not on the path            idle                refused
======================================  ==================  ============================================

16g Not checked
===============

- The rules are weaker than the sequencer. The counterexample restarts
  frames and starts periods every few cycles, which the sequencer never
  does. The bench run shows the same difference on the whole block.
- The clock gate is modelled from the description of the kit's cell, not
  from its model file, which the prover cannot read.
- The interface calls ``TAP_DELAY`` the delay of tap t in use by core, and
  does not say what it reads during a delay load. The released unit shows
  delays moved between taps for up to 15 cycles after a line-locked segment
  start. The bench test checks only that every value is a delay in use
  before or after the load.
- The mutation run of sign-off was not repeated. The released bench still
  lets mutant 95 survive, and only ECO 1's bench kills it.
