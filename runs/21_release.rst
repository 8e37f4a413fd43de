.. ---------------------------------------------------------------------------
.. 21_release.rst  Release 2.0 run from a clean checkout
.. ---------------------------------------------------------------------------

=================================
Run 21: release 2.0, clean build
=================================

Run 21 is ``make signoff`` on a fresh clone of commit 25e3798 with an empty
build folder, followed by ``signoff run --release`` on ``prx_part``,
``prx_part_a147``, ``prx_top`` and ``prx_top_a147`` in the same build. The
final DEFs of both levels are byte-identical to those of the working build
of run 20, on which ``runs/signoff.csv`` was recorded.

21a Steps
=========

``make signoff`` lays out both levels, signs off each level at 133.12 MHz
and then at 147.456 MHz, runs the own checks at both grades and builds and
reads back the hand-off set. The steps are listed in the following table.

=======================  ======  ==========
Step                     Result  Time (min)
=======================  ======  ==========
``layout``               pass    7.1
``signoff_part``         pass    8.2
``signoff_top``          pass    12.2
``signoff_part_a147``    pass    9.3
``signoff_top_a147``     pass    11.6
``flat_timing``          pass    8.9
``clock_tree``           pass    7.8
``clock_slew``           pass    8.9
``reset``                pass    5.2
``layout_figures``       pass    0.1
``port_model``           pass    4.6
``own_simulations``      pass    16.9
``handoff``              pass    5.5
=======================  ======  ==========

All 13 steps pass, in 106 minutes of wall time, while a dry run of the CI
script ran beside it for the first 34 minutes.

21b Release runs
================

``signoff run --release`` gives SIGNOFF PASS with ``release`` true for
``prx_part`` and ``prx_part_a147`` (29 checks passed each) and for
``prx_top`` and ``prx_top_a147`` (31 each), with ``lock`` not applicable in
the clean clone, which has no shared lock beside it. ``signoff lock``
passes in the working checkout.

The first release run of ``prx_top`` ran after that of ``prx_part_a147``
and failed its ``record`` check: ``power_mw`` 116.76 against the recorded
107.90 mW. The top counts each partition at the power of the newest
partition run under ``build/signoff``, which was then the faster grade's
(4 x 2.215 mW more). ``make signoff`` runs each top right after its own
grade's partition and met no such mix. Each top's configuration now names
its grade's partition run as the macro's report (commit d20190a), and the
release runs of both tops were made again on that commit in the same
build: 107.90 mW at 133.12 MHz and 117.85 mW at 147.456 MHz, as recorded.

21c Figures
===========

The figures of the own checks are given in the following table at both
grades. Clock tree, clock slew and reset do not depend on the period and
read the same at both.

====================================  ==============================  ==============================
Check                                 133.12 MHz                      147.456 MHz
====================================  ==============================  ==============================
Flat timing, worst setup / hold       +0.988 / +0.059 ns              +0.395 (func_b) / +0.059 ns
Insertion (func_b, slow)              4.852 ns                        4.852 ns
Skew, block / partition (slow)        0.661 / 0.294 ns                0.661 / 0.294 ns
Clock-path transition, slow           0.230 ns                        0.230 ns
Reset to ``res_valid`` low, slow      0.692 ns                        0.692 ns
Port model, interfaces passed         16 of 16, at most 4 ps          16 of 16, at most 4 ps
                                      optimistic                      optimistic
Mux phases, slow / fast               3.755 / 3.756 ns                3.389 / 3.390 ns
``core_clk_out`` low phase, slow      3.607 ns (minimum 3.60)         3.242 ns (minimum 3.23)
Idle power ratio                      3.64%                           3.44%
Hand-off read-back                    36 of 36, largest 0.091 ns      36 of 36, largest 0.091 ns
====================================  ==============================  ==============================

The worst clock-path transition, 0.230 ns at ``clock_branch6232/A`` on a
top branch at slow, is 26 ps worse than release 1.3's 0.204 ns and 20 ps
under the limit. The skew across the block grew from 0.487 to 0.661 ns,
between partition 3's earliest register (4.179 ns) and a result bank's
register (4.840 ns in func_a); its cause was not traced. Both hold within
their limits, and neither was worked on in this release.

21d Not run
===========

The switch simulation at the typical corner is not a step of ``make
signoff``; run 20 gives it. The first-transfer case gained its check of
mutant 107 after commit 25e3798 and ran in the working checkout (5 of 5),
not in this run.
