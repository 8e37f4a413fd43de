.. ---------------------------------------------------------------------------
.. 29_release.rst  Release 2.3 run from a clean checkout
.. ---------------------------------------------------------------------------

=================================
Run 29: release 2.3, clean build
=================================

Run 29 is ``make signoff`` on a fresh clone of commit d777edb with an empty
build folder, followed by ``signoff run --release`` on the four
configurations of release 2.3 in the same build. The run lays out release
2.0's partition from its sources, makes ECO 2 on it, lays out ECO 3's top
around it, makes ECO 4 on that top in metal and signs off release 2.3 at
both grades. The final DEFs of ECO 2's partition and of ECO 3's and ECO 4's
tops, and ECO 4's top netlist from synthesis, are byte-identical to those
of the working build, on which ``runs/signoff.csv`` was recorded and run 28
was made.

29a Steps
=========

After the layouts, ``make signoff`` runs the two speed grades in two
streams side by side, each with its sign-off runs on seven cores. The
timing checks follow the 133.12 MHz stream and the simulations the
147.456 MHz stream. A dry run of the CI script on a clean clone of the
same commit ran beside it on four cores, and the ``--release`` runs of the
partitions overlapped the timing checks, so the machine was shared for
most of the run. The steps are listed in the following table.

=====================  ======  ======
Step                   Stream  Result
=====================  ======  ======
``part_layout``        both    pass
``eco2_layout``        both    pass
``eco4_layout``        both    pass
``signoff_part``       a133    pass
``signoff_top``        a133    pass
``timing_checks``      a133    pass
``signoff_part_a147``  a147    pass
``signoff_top_a147``   a147    pass
``simulations``        a147    pass
``layout_figures``     both    pass
``port_model``         both    pass
``handoff``            both    pass
=====================  ======  ======

All 12 steps pass, in 94.5 minutes of wall time (``signoff: 12 passed, 0
failed``). ``eco4_layout`` makes ECO 3's top as the base and ECO 4 on it.
The sign-off command gives SIGNOFF PASS for ``prx_part_eco4``,
``prx_top_eco4``, ``prx_part_eco4_a147`` and ``prx_top_eco4_a147``, in
func_a, func_b and scan_shift at the slow, typical and fast corners. Its
lock check reads the project's locked limits from outside the checkout,
which a fresh clone does not hold, so it is not applicable in this run. The
working build and CI run it (``signoff lock`` passes). ``signoff run
--release`` on the four configurations in the same build gives SIGNOFF
PASS for each, with ``release`` true.

The CI dry run gave ``ci: 46 passed, 0 failed`` in 40 minutes, with an
empty HOME.

29b Figures
===========

The figures of release 2.3 are given in the README's tables. The own
checks read as follows in this run.

.. code-block:: text

   func_a slow core earliest, mean and latest 4.382, 4.691 and 4.822 ns against the balance point of 5.1 ns
   func_b slow core earliest, mean and latest 4.400, 4.709 and 4.840 ns against the balance point of 5.1 ns
   PASS a133 func_a slow core skew across the block 0.440 ns at most 0.8, 4.382 to 4.822 ns over 13248 pins
   slow a133 seed 1: pass (bench pass, timing checks pass, core_clk_out pass)
     core_clk_out: 168196 phases, shortest 3.909 ns high, 3.603 ns low, stated minimum 3.89 ns high, 3.60 ns low
   slow a147 seed 1: pass (bench pass, timing checks pass, core_clk_out pass)
     core_clk_out: 169094 phases, shortest 3.543 ns high, 3.238 ns low, stated minimum 3.52 ns high, 3.23 ns low
   idle ratio: 0.0367 of sustained standard-cell power, limit 0.15: pass
   netlist BIAS +0.0002 LSB over 4096 channel samples, y - (d - sum/2^20) from -0.4997 to +0.4997
   handoff_readback: 72 of 72 compared, 0 over tolerance

The earliest core sink is now a result bank's SRAM at 4.382 ns, 6 ps
later than release 2.2's earliest (partition 1's weight SRAM at 4.376 ns,
now 4.384 ns), and the skew across the block falls from 0.444 to 0.440 ns.
No clock net is among the seven nets that ECO 4 routes again, and the
cause of the shift was not traced. The
worst clock-path transition is 0.178 ns at slow, 0.140 ns at typical and
0.116 ns at fast, as in release 2.2. Flat timing gives +0.695 ns of setup
at 133.12 MHz and +0.191 ns at 147.456 MHz (func_b, 0.002 ns less than
release 2.2), and +0.059 ns of hold. The block model at the ports is at
most 6 ps optimistic over its 16 interfaces at both grades.

29c Run and not run
===================

The bench of the sign-off runs drives ``clk_a`` at 133.12 MHz at both
grades; run 28 ran the two new tests at 147.456 MHz by the simulator
directly. The proofs, the first-transfer simulation on the RTL and the
cases of the own checks ran in the CI dry run, not in ``make signoff``.
Release 2.2 was not signed off again: its configurations run at commit
401300f. Releases 2.0 and 2.1 run at commit 6e318db.
