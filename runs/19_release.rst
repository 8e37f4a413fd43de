.. ---------------------------------------------------------------------------
.. 19_release.rst  Release 1.3 run from a clean checkout
.. ---------------------------------------------------------------------------

=================================
Run 19: release 1.3, clean build
=================================

Run 19 is ``make signoff`` on a fresh clone of commit b760cc9 with an empty
build folder, followed by ``signoff run --release`` on ``prx_part``,
``prx_top`` and ``prx_top_eco1`` in the same build. The final DEFs of the
partition, the base top and ECO 1's top are byte-identical to those of the
working build on which ``runs/signoff.csv`` was recorded (runs 17 and 18).

19a Steps
=========

``make signoff`` lays out both levels, signs off the partition and the base
top, runs the own checks and the hand-off on the base, and then builds
ECO 1 on the base's final database, signs off ``prx_top_eco1`` and runs the
same own checks and the hand-off on ECO 1's top. The steps are listed in
the following table.

=======================  ======  ==========
Step                     Result  Time (min)
=======================  ======  ==========
``layout``               pass    5.1
``signoff_part``         pass    7.9
``signoff_top``          pass    10.3
``flat_timing``          pass    3.6
``clock_tree``           pass    3.5
``clock_slew``           pass    4.3
``reset``                pass    2.3
``layout_figures``       pass    0.1
``port_model``           pass    2.6
``own_simulations``      pass    18.0
``handoff``              pass    1.8
``eco1_layout``          pass    1.3
``signoff_eco1``         pass    10.2
``eco1_flat_timing``     pass    3.2
``eco1_clock_tree``      pass    2.9
``eco1_clock_slew``      pass    3.9
``eco1_reset``           pass    2.2
``eco1_layout_figures``  pass    0.1
``eco1_port_model``      pass    2.4
``eco1_simulations``     pass    18.4
``eco1_handoff``         pass    2.3
=======================  ======  ==========

All 21 steps pass, in 106 minutes of wall time.

19b Release runs
================

``signoff run --release`` gives SIGNOFF PASS with ``release`` true for
``prx_part`` (29 checks passed), ``prx_top`` (31) and ``prx_top_eco1``
(32), with ``lock`` not applicable in the clean clone, which has no shared
lock beside it. ``signoff lock`` passes in the working checkout.

19c Figures
===========

The figures of the base and of ECO 1 are given in the README's tables and
in run records 17 and 18, from which they do not differ. The lines below
are from the step logs of this run.

::

   signoff_part   SIGNOFF PASS prx_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff_top    SIGNOFF PASS prx_top: 31 passed; not applicable: lock, frozen, faults
   signoff_eco1   SIGNOFF PASS prx_top_eco1: 32 passed; not applicable: lock, faults
   flat_timing    worst setup +0.638 ns, worst hold +0.071 ns (9 of 9 modes and corners)
   clock_slew     worst 0.204 ns at slow, 0.133 ns at typical, 0.113 ns at fast
   reset          res_valid low 0.643 ns, afe_convert low 0.818 ns after core_rst_n falls (slow)
   switch, base   mux 3.754 / 3.758 ns at slow and fast; core_clk_out 3.894 / 3.618 ns (slow)
   switch, ECO 1  mux 3.756 / 3.756 ns (slow), 3.755 / 3.757 ns (fast); core_clk_out 3.896 / 3.616 ns (slow)
   idle ratio     0.0355 (base), 0.0356 (ECO 1) of sustained standard-cell power, limit 0.15
   handoff        36 compared, 0 over tolerance, at both tops
   port_model     16 interfaces, 0 over tolerance, at both tops

19d Not run
===========

The switch simulation at the typical corner is not a step of ``make
signoff`` and was not run on this build; run 17 gives it for the base.
``make census``, ``make power-groups``, ``make worst-paths`` and ``make
boundary-slack`` are reports outside ``make signoff`` and ran on the
working build (``make boundary-slack`` not on release 1.3).
