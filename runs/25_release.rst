.. ---------------------------------------------------------------------------
.. 25_release.rst  Release 2.1 run from a clean checkout
.. ---------------------------------------------------------------------------

=================================
Run 25: release 2.1, clean build
=================================

Run 25 is ``make signoff`` on a fresh clone of commit 0b09541 with an empty
build folder, followed by ``signoff run --release`` on the eight
configurations in the same build. The run lays out release 2.0 from its
sources, makes ECO 2 on it, and signs off both releases at both grades.
The final DEFs of release 2.0's partition and top and of ECO 2's partition
are byte-identical to those of the working build, on which
``runs/signoff.csv`` was recorded and run 23 was made.

25a Steps
=========

After the two layouts, ``make signoff`` runs release 2.0 and ECO 2 in two
streams side by side, each with its sign-off runs on seven cores and its
timing checks in two sessions of four threads. The steps are listed in the
following table, with the wall time of each.

==========================  ======  ======  ==========
Step                        Stream  Result  Time (min)
==========================  ======  ======  ==========
``layout``                  both    pass    6.7
``eco2_layout``             both    pass    4.9
``signoff_part``            2.0     pass    12.8
``signoff_top``             2.0     pass    13.9
``signoff_part_a147``       2.0     pass    11.0
``signoff_top_a147``        2.0     pass    14.0
``flat_timing``             2.0     pass    11.1
``clock_tree``              2.0     pass    11.6
``clock_slew``              2.0     pass    12.3
``reset``                   2.0     pass    7.5
``layout_figures``          2.0     pass    0.1
``port_model``              2.0     pass    6.1
``own_simulations``         2.0     pass    17.9
``handoff``                 2.0     pass    4.7
``signoff_part_eco2``       ECO 2   pass    12.5
``signoff_part_eco2_a147``  ECO 2   pass    10.7
``signoff_top_eco2``        ECO 2   pass    14.4
``signoff_top_eco2_a147``   ECO 2   pass    13.8
``eco2_timing_checks``      ECO 2   pass    43.1
``eco2_layout_figures``     ECO 2   pass    0.1
``eco2_port_model``         ECO 2   pass    6.1
``eco2_simulations``        ECO 2   pass    14.3
``eco2_handoff``            ECO 2   pass    4.8
==========================  ======  ======  ==========

All 23 steps pass, in 135 minutes of wall time. A dry run of the CI
script on a clean clone of the same commit ran beside it for its first 41
minutes, with four cores (``ci: 45 passed, 0 failed``). ``eco2_layout``
prints the checks of the unchanged parts:

.. code-block:: text

   lef_compare: 501 pins, 0 differences: PASS
   gds_xor prx_part: 8228 cell layers compared, 10 changed, 0 not allowed: PASS
   gds_xor prx_top: 11832 cell layers compared, 10 changed, 0 not allowed: PASS
   eco_layers: 9 nets changed, 0 special nets changed, layers Metal1 Metal2 Metal3 Metal4

The equivalence of the ECO netlist with the patched RTL is part of that
step and ends with the verdict EQUIVALENT.

25b Release runs
================

``signoff run --release`` on the eight configurations in the same build,
two at a time with four cores each while the own checks ran, gives
SIGNOFF PASS with ``release`` true for each. ``lock`` is not applicable in
the clean clone, which has no shared lock beside it, and ``signoff lock``
passes in the working checkout. The following table gives the checks of
each.

========================  ==============  ============================
Configuration             Checks passed   Not applicable
========================  ==============  ============================
``prx_part``              29              lock, frozen, rebuilt,
                                          levels, faults
``prx_part_a147``         29              the same
``prx_top``               31              lock, frozen, faults
``prx_top_a147``          31              the same
``prx_part_eco2``         30              lock, rebuilt, levels, faults
``prx_part_eco2_a147``    30              the same
``prx_top_eco2``          32              lock, faults
``prx_top_eco2_a147``     32              the same
========================  ==============  ============================

The ECO configurations add the frozen check, and the partition's adds the
goals of its edit: 0 cells added, removed, moved or resized and 9 nets
rerouted against the bound of 12.

25c Figures
===========

The own checks on ECO 2's layouts give release 2.0's figures to within a
picosecond, since the top is unchanged and the partition changes in nine
nets. The sorted PASS lines of flat timing, clock tree, clock slew and
reset differ in five lines, each by 1 ps (flat setup at typical 1.968 and
1.967 ns, a partition's insertion at fast 2.011 and 2.012 ns). The figures
are given in the following table, for both releases at both grades.

==========================================  =====================  =====================
Figure                                      Release 2.0            Release 2.1
==========================================  =====================  =====================
Sign-off setup, partition, 133.12 MHz       +1.355 ns              +1.354 ns
Sign-off setup, partition, 147.456 MHz      +0.624 ns              +0.623 ns
Sign-off setup, top, 133.12 / 147.456 MHz   +0.976 / +0.459 ns     +0.976 / +0.459 ns
Sign-off hold, partition / top              +0.059 / +0.061 ns     +0.059 / +0.061 ns
Workload power, 133.12 / 147.456 MHz        107.90 / 117.85 mW     107.93 / 117.88 mW
Partition power, 133.12 MHz                 23.909 mW              23.918 mW
Partition wire, Metal5                      139,290 um             139,290 um
Partition wire, all layers                  959,834 um             961,048 um
IR drop, partition / top, 133.12 MHz        0.090% / 0.133%        0.090% / 0.133%
Flat setup / hold, 133.12 MHz               +0.988 / +0.059 ns     +0.988 / +0.059 ns
Flat setup / hold, 147.456 MHz              +0.395 / +0.059 ns     +0.395 / +0.059 ns
Skew block / partition, slow                0.661 / 0.294 ns       0.661 / 0.294 ns
Clock-path transition, slow                 0.230 ns               0.230 ns
Mux phase, 133.12 MHz, slow                 3.755 / 3.757 ns       3.755 / 3.757 ns
``core_clk_out``, 147.456 MHz, slow         3.539 / 3.242 ns       3.539 / 3.242 ns
Idle ratio, 133.12 / 147.456 MHz            3.64% / 3.44%          3.64% / 3.44%
Port model, most optimistic                 4 ps                   4 ps
Hand-off read-back                          72 of 72, 0.091 ns     72 of 72, 0.091 ns
First transfer, 1,534 transfers a run       pass (4 runs)          pass (4 runs)
Lane rounding test, partition netlist       not run here           pass, +0.0002 LSB
==========================================  =====================  =====================

Release 2.0's netlist fails the rounding test by design. Its case runs in
CI on the RTL, and on run 21's byte-identical netlist it reads +0.5016 LSB
(``eco/README.rst``). The switch simulation ran at slow, typical and fast
at both grades for both releases, and passed each.
