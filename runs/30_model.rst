.. ---------------------------------------------------------------------------
.. 30_model.rst  ECO 4's model patch, the model's self-test and the bench
.. ---------------------------------------------------------------------------

====================================
Run 30: ECO 4's reference model
====================================

Release 2.3's block ignores a ``line_sync`` edge between the flush period
before an in-frame protocol switch and the next segment start
(specification 2.8). The reference model still took it: ``line_edge()``
returned early only while no frame ran, ``flush(0)`` leaves the frame
running, and the next segment begins only in ``switch_protocol``, so the
edge was counted as one of the flush period. Run 30 gives the model the
rule of specification 2.8 as a patch of ECO 4 (``eco/eco4/model.patch``),
runs its self-test on three copies of the model, and runs the bench of
release 2.3's four configurations on the patched model. The RTL, the
constraints and the layouts are unchanged. Every figure of this record
comes from commit ca639bb.

30a Patch
=========

``eco/eco4/model.patch`` adds a flag ``segment_running`` to the model's
class. It is set at each segment start (``start_frame``, and
``switch_protocol`` inside a frame), and cleared by every flush and by
``reset``. ``line_edge()`` takes an edge only while it is set. ``make
eco4-src`` applies the patch after ECO 2's model patch, and ``model/``
stays as released.

The call sequences that reach ``line_edge()`` with no segment's period
running were read from the patched source, and each returns early: after
``reset``, after ``flush(1)``, after ``flush(0)`` until ``switch_protocol``,
and after an idle ``switch_protocol``, which opens no segment. A frame's
time before its first period has no call of its own, since ``start_frame``
opens the prime period. ``start_frame`` while a frame runs changes nothing.
An edge inside a flush period, which core takes, can no longer be given to
the model: a flush call stands for the whole period (``model/README.rst``
1.1). The bench gives the model edges only in prime and sample periods
(``tb/README.rst`` 1.1), so it makes the same calls as before and gets the
same answers.

30b Self-test
=============

The self-test gained the case ``test_line_gap``, the input of the fault:
start a frame of 8 samples a symbol with ``SYMBOLS`` 0 on register delays,
sample periods 1 to 32 with an edge after each even one (15 lines of 2
periods summed), ``flush(0)`` as the flush period 33 of an in-frame switch,
one edge, and ``switch_protocol``. L must stay invalid and 0 after the
edge and after the switch, stay invalid after the first 15 lines of the
segment in B, and become valid at 48 after the 16th.

The self-test had run only on ``model/`` as released. On the delivered
model, with ECO 2's rounding, 12 checks of its channel case failed, whose
values had been worked out for ``sum >>> 20``. Their values and the
comments that derive them were worked out again for ``(sum + 2^19) >>>
20`` from specification 2.4, apart from the model, and they agree with the
patched model. The line case's measurement on B had placed its last edge
after ``flush(0)``, which now stands for an edge after the flush period.
On the patched model that edge is ignored, and L keeps the converted 89,
which equals the measured value, so the case would have passed without
measuring. Its edges now start one period earlier, and the last falls in
period 90, the segment's last sample period, with the same L of 89.

The self-test now runs in the simulator, and ``scripts/model_selftest.py``
reads its verdict from the self-test's own lines. The runs are listed in
the following table (``make model-test``, ``model-test-eco3``,
``model-test-released``, each under a second).

===========================================  ==============  ===================================
Model                                        Verdict         Failed checks
===========================================  ==============  ===================================
ECO 4's copy: ECO 2's and ECO 4's patches    MODEL PASS      none
ECO 3's copy: ECO 2's patch only (release    MODEL FAIL 5    the 5 checks of the line gap case
2.2, and release 2.3 before this run)
``model/`` as released                       MODEL FAIL 17   12 channel checks and the 5 of the
                                                             line gap case
===========================================  ==============  ===================================

On ECO 3's copy the gap edge closes a 16th line and gives ``period_valid``
1 and L = 31 (15 x 2 + 1), and the switch converts it to 22, the values of
the fault. On ECO 4's copy L stays invalid and 0 through the switch. Both
copies measure 48 in B. ``make model-test-eco3`` and ``model-test-released``
pass only if the failed checks are exactly those of
``tests/model/eco3_fails.txt`` and ``tests/model/released_fails.txt``.

``scripts/model_selftest.py`` was seen to fail on a passing run asked to
fail, on a failing run asked to pass, on a list one check short, on a log
without a verdict line and on a ``CHECK FAIL`` line that does not parse.

30c Bench on the patched model
==============================

``signoff run --only design,bench`` ran on each configuration of release
2.3 with ``build/eco4/src/model/prx_model_pkg.sv`` patched (SHA-256
a4f873a2...), each in its own folder. The results are listed in the
following table.

========================  ======  =======================  ======
Configuration             design  bench                    Time
========================  ======  =======================  ======
``prx_part_eco4``         pass    15 of 15 items passed    53 s
``prx_top_eco4``          pass    18 of 18 items passed    52 s
``prx_part_eco4_a147``    pass    15 of 15 items passed    54 s
``prx_top_eco4_a147``     pass    18 of 18 items passed    54 s
========================  ======  =======================  ======

The bench's figures read ``bench_idle_end_ns`` 11,622,
``bench_sample_cycles`` 256 and ``bench_cm_latency_cycles`` 6 in all four,
as in run 29.

Each configuration's bench has 12 runs. Their 48 logs match those of run
29, made with the model before the patch, line for line, apart from the
simulator's wall and CPU times and the checkout's path in the line of
``$finish``. The bench thus gets the same answers from the patched model.

30d Clean build
===============

``make signoff`` ran on a fresh clone of ca639bb with an empty build
folder, as run 29 did on d777edb, beside the CI dry run below. All 12
steps pass, in 56.4 minutes of wall time (``signoff: 12 passed, 0
failed``), and the sign-off command gives SIGNOFF PASS for
``prx_part_eco4``, ``prx_top_eco4``, ``prx_part_eco4_a147`` and
``prx_top_eco4_a147``. Its lock check is not applicable in a fresh clone,
as in run 29. ``signoff run --release`` on the four configurations in the
same build, the partitions first, gives SIGNOFF PASS for each, with
``release`` true, and the slacks, cell areas and power of run 29
(``runs/runs.csv``, ``release_10``).

The results equal run 29's:

- The final DEFs of ECO 2's partition and of ECO 3's and ECO 4's tops, and
  ECO 4's top netlist from synthesis, are byte-identical to those of run
  29 and of the working build.
- Each of the four sign-off reports holds the same figures as run 29's
  (100 for a partition, 124 for a top), apart from the RTL simulation's
  time in seconds.
- The mutation draws give the same verdict for every mutant. In
  ``prx_top_eco4`` control mutant 93 is caught by another bench run
  (``workload`` in place of ``dc_pen``).
- The 142 reports, tables and lists of the own checks and the hand-off
  (``build/checks_eco4``, ``build/sim_checks_eco4``,
  ``build/handoff_eco4``) are byte-identical to run 29's.

30e CI
======

A dry run of ``.ci/run`` on a clean clone of ca639bb with an empty HOME
on four cores gave ``ci: 48 passed, 0 failed`` in 25 minutes. The two new
steps are ``model_selftest_eco3`` and ``model_selftest_released``, and
``model_selftest`` now runs on the delivered model.
