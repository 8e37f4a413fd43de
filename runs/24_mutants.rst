.. ---------------------------------------------------------------------------
.. 24_mutants.rst  Mutation survivors of release 2.0
.. ---------------------------------------------------------------------------

=========================================
Run 24: mutation survivors of release 2.0
=========================================

The sign-off's mutation runs on release 2.0's RTL left top mutants 15, 17,
18, 20, 101 and 107 and partition mutants 11, 18, 96 and 101. The bench
was held for the release, and each survivor was listed with its reason in
``tb/README.rst``. Run 24 extends the bench in its existing runs, proves
top mutant 101 equivalent, and checks the bench against ECO 2's rounded
lane output. The RTL and the model are unchanged.

24a Runs
========

The runs are listed in the following table. Each sign-off run is
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 4`` unless the table says otherwise. Commit bd8da36 holds release 2.0's
RTL and bench, and commit 530ebc0 holds the new bench and the proof. Run
24j is CI's script with ``CI_CORES=4`` on a fresh clone.

=====  ===========================================  ========  =================================  =========
Run    Command                                      Commit    Result                             Time
=====  ===========================================  ========  =================================  =========
24a    ``prx_top``                                  bd8da36   26 of 30, control 18 of 20         9 min 14 s
24b    ``prx_part``, without ``lock``               bd8da36   28 of 30, control 18 of 20         5 min 49 s
24c    ``prx_top``                                  530ebc0   26 of 30, control 19 of 20         10 min 39 s
24d    ``prx_part``                                 530ebc0   28 of 30, control 18 of 20         6 min 5 s
24e    ``prx_top_a147 --only design,bench``         530ebc0   12 of 12 runs pass                 59 s bench
24f    ECO 2 copy, ``prx_top --only design,bench``  530ebc0   12 of 12 runs pass                 1 min 6 s
24g    ECO 2 copy, ``prx_top_a147`` likewise        530ebc0   12 of 12 runs pass                 62 s bench
24h    ``make proof-sequencer``                     530ebc0   proved, induction over 4 steps     2 s
24i    ``tests/cases/sequencer_proof/run.sh``       530ebc0   7 passed, 0 failed                 11 s
24j    ``.ci/run`` on a fresh clone, 4 cores        0817917   ``ci: 38 passed, 0 failed``        34 min 23 s
=====  ===========================================  ========  =================================  =========

Run 24a compared no lock, and 24b was made on a separate checkout of
bd8da36 without it. The mutation check took 553 s in 24a and 637 s in
24c, and 347 s and 364 s at the partition. The twelve bench runs took
12.9 s together in 24a and 12.6 s in 24c, the longest (``commands``) 2.8
and 2.5 s.

24b Top mutant 107
==================

The mutant inverts ``!pready`` in the condition that registers read data
and refusal in ``prx_apb.sv``. A transfer whose setup phase falls on the
first pclk edge after ``presetn`` rises waits one cycle for the APB reset
synchronizer, and the mutant clears ``pslverr`` in that wait state, so a
refused write completes without ``PSLVERR`` and is stored, as in release
1.3 (DR-18). Every access of the held bench started one edge later and
met no wait state.

The APB master now takes a first transfer, whose setup phase starts at
once and whose access phase must wait exactly one cycle. ``idle`` makes
three after pulses of ``presetn`` released 5 ns after a pclk edge: a read
of ``CONFIG``, an accepted write of ``FRAME`` and a refused one.
``commands`` ends its ``REFUSED`` steps with a refused write of
``DELAY_B[4]`` (``tb/README.rst`` 2.3). Run 24c catches the mutant in
``idle`` with seed 2, as ``mutants.csv`` gives it::

  107,control,caught,"test=idle,seed=2","rtl/top/prx_apb.sv:254: '!pready' inverted, in the logic of u_apb.prdata"

  ERROR 41134000: APB: write 0x00010107 to 0x014 accepted, expected PSLVERR
  ERROR 41254000: APB: 0x014 refused on the first edge after presetn reads 0x00010107, expected 0x00ff0408 (mask 0xffffffff)
  ERROR 41374000: APB: 0x008 refusal on the first edge after presetn reads 0x00000000, expected 0x00000002 (mask 0xffffffff)
  BENCH FAIL 3 errors

A copy of the RTL with the mutant written in by hand fails ``commands``
too (``APB: write 0x00000000 to 0x0d0 accepted, expected PSLVERR``). The
wait-state check was seen to fail on a copy whose ``PREADY`` is tied high
(``APB: 0 wait states at 0x010 in the first transfer after presetn,
expected 1``).

24c Top mutant 101
==================

The mutant lets the clear of a pending STOP act in every state rather
than in ``S_RUN`` alone. ``tests/proofs/sequencer_mutant`` holds a miter
of the released sequencer and a copy made by two substitutions that must
each match once, each on its own datapath gate, with every other input
free at every step. It asserts all outputs and registers equal and four
invariants of the released copy: a period kind other than none, a
``segment_go`` and a ``segment_done`` occur only in ``S_RUN``, and the
gate's enable is high in ``S_LOAD``, ``S_RUN`` and a switch that resumes
the frame. Run 24h proves it by k-induction. Run 24i gives::

  mutant 101: proved (outputs: PASS in 2 s, induction over 4 steps)
  same copy: proved
  STOP pending while idle: fails (outputs: FAIL in 1 s, out_all same_control failed at step 3)
  STOP pending while idle, expected to pass: fails
  stale substitution: refused
  1 s time-out: fails
  no prover: refused
  7 passed, 0 failed

24d Other survivors
===================

Top mutants 15, 17, 18 and 20 and partition mutants 11, 18, 96 and 101
change nothing at the ports under any sequence that the specification
allows, and their arguments stand in ``tb/README.rst`` 5. Each rests on a
register or memory word that is written before any read after the change,
or on a read that no output takes.

The sign-off's mutant builds of runs 24c and 24d were also run with each of
these mutants, and the top's with none, on all fourteen tests of the bench
(``refused`` and ``tapload`` included), seeds 1, 13 and 29, and registers
and memories filled with ones and at random (``+verilator+rand+reset+1``
and ``+2``). All 840 runs, 84 of them without a mutant, end with BENCH
PASS. In the same build mutant 107 fails ``commands`` with seed 13 and a
random fill.

24e ECO 2
=========

``eco/eco2/model.patch`` and ``rtl.patch`` were applied with ``patch -p1``
to a copy of the tree of commit 530ebc0 outside the checkout, whose
design files name the copy's RTL and model. Runs 24f and 24g pass all
twelve bench runs at both grades, and the simulator of ``tools/sim_run.sh``
passes them on the same copy. The bench needs no change for the rounded
form, so ``eco/eco2`` has no bench patch. In that simulator the copy's RTL
with release 2.0's model fails ``workload`` with 6,068 errors, the first
``symbol 0 word 0 (channel 0, tone 0, I): 0xffffd875, model 0xffffd85c``,
so the bench sees the rounding.

24f Not run
===========

- No survivor but 107 is killed, and only top mutant 101 is proved. The
  other eight rest on the arguments of ``tb/README.rst`` 5.
- The mutation runs at 147.456 MHz, gate-level simulation and the bench
  of ``prx_part_a147`` were not run. The bench at that grade ran through
  ``prx_top_a147``.
- ECO 2's copy ran the bench alone, without coverage or mutants.
- First transfers are tested with one phase of the ``presetn`` release
  only.
