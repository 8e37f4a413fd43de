.. ---------------------------------------------------------------------------
.. 27_release.rst  Release 2.2 run from a clean checkout
.. ---------------------------------------------------------------------------

=================================
Run 27: release 2.2, clean build
=================================

Run 27 is ``make signoff`` on a fresh clone of commit d1ff1bb with an empty
build folder, followed by ``signoff run --release`` on the four
configurations of release 2.2 in the same build. The run lays out release
2.0's partition from its sources, makes ECO 2 on it, lays out ECO 3's top
around it and signs off release 2.2 at both grades. The final DEFs of all
three layouts and ECO 3's top netlist from synthesis are byte-identical to
those of the working build, on which ``runs/signoff.csv`` was recorded and
run 26 was made.

27a Steps
=========

After the layouts, ``make signoff`` runs the two speed grades in two
streams side by side, each with its sign-off runs on seven cores. The
timing checks follow the 133.12 MHz stream in two sessions of four
threads, and the simulations follow the 147.456 MHz stream. The steps are
listed in the following table, with the wall time of each.

=====================  ======  ======  ==========
Step                   Stream  Result  Time (min)
=====================  ======  ======  ==========
``part_layout``        both    pass    1.1
``eco2_layout``        both    pass    1.5
``eco3_layout``        both    pass    2.8
``signoff_part``       a133    pass    8.1
``signoff_top``        a133    pass    9.8
``timing_checks``      a133    pass    32.2
``signoff_part_a147``  a147    pass    7.8
``signoff_top_a147``   a147    pass    9.9
``simulations``        a147    pass    12.4
``layout_figures``     both    pass    0.1
``port_model``         both    pass    4.8
``handoff``            both    pass    4.3
=====================  ======  ======  ==========

All 12 steps pass, in 65 minutes of wall time. The sign-off command gives
SIGNOFF PASS for ``prx_part_eco3``, ``prx_top_eco3``,
``prx_part_eco3_a147`` and ``prx_top_eco3_a147``, in func_a, func_b and
scan_shift at the slow, typical and fast corners. Its lock check reads the
project's locked limits from outside the checkout, which a fresh clone
does not hold, so it is not applicable in this run. The working build and
CI run it (``signoff lock`` passes). ``signoff run --release`` on the four
configurations in the same build gives SIGNOFF PASS with ``release`` true
for each.

A dry run of the CI script on a clean clone of commit f6a1904, whose
changes after d1ff1bb are documents only, ran beside run 27 with four
cores and an empty HOME and gave ``ci: 46 passed, 0 failed`` in 30
minutes.

27b Figures
===========

The figures of release 2.2 are given in the README's tables. The own
checks read as follows in this run.

.. code-block:: text

   func_a slow core earliest, mean and latest 4.376, 4.689 and 4.820 ns against the balance point of 5.1 ns
   func_b slow core earliest, mean and latest 4.394, 4.707 and 4.838 ns against the balance point of 5.1 ns
   slow a133 seed 1: pass (bench pass, timing checks pass, core_clk_out pass)
     core_clk_out: 168196 phases, shortest 3.909 ns high, 3.603 ns low, stated minimum 3.89 ns high, 3.60 ns low
   idle ratio: 0.0367 of sustained standard-cell power, limit 0.15: pass
   netlist BIAS +0.0002 LSB over 4096 channel samples, y - (d - sum/2^20) from -0.4997 to +0.4997
   handoff_readback: 72 of 72 compared, 0 over tolerance

The worst clock-path transition is 0.178 ns at slow, 0.140 ns at typical
and 0.116 ns at fast, at the input of a buffer of the APB clock's tree.
The block model at the ports is at most 6 ps optimistic over its 16
interfaces at both grades.

27c Mutation survivors
======================

The mutation checks of the four runs leave the survivors of tb/README.rst
5. Control mutant 95 survives in ``prx_top_eco3``'s draw, which release
2.1's draws had set aside by rule, and is argued equivalent there.

27d Run and not run
===================

The bench of the sign-off runs drives ``clk_a`` at 133.12 MHz at both
grades. The proofs, the first-transfer simulation on the RTL and the cases
of the own checks ran in the CI dry run, not in ``make signoff``. Releases
2.0 and 2.1 were not signed off again: their configurations run at commit
6e318db.
