.. ---------------------------------------------------------------------------
.. 20_grade.rst  Release 2.0 layout at both speed grades
.. ---------------------------------------------------------------------------

==========================================
Run 20: release 2.0, one layout, two grades
==========================================

Release 2.0 holds ECO 1 and the fix of DR-18 in the RTL and is laid out
anew, so that one layout of each level serves protocol A at 133.12 MHz
(grade ``a133``) and at 147.456 MHz (``a147``, 6.781 ns). The figures below
are from the working build, whose final DEFs are the ones that
``runs/signoff.csv`` records, and release 1.3's from run 19's build.

20a Release 1.3's layouts at 6.781 ns
=====================================

Run 19's final layouts were first timed with the faster grade's
constraints, by the sign-off command's slack check on
``prx_part_a147.toml`` and ``prx_top_a147.toml`` and by the flat timing
script. The partition closes at the grade as released. The top misses on
a single endpoint, the core reset into the farthest partition, as the
following table shows with the next classes of path.

===================================================  ==============  ==========
Class (func_a, slow, 5% OCV)                         Worst slack     Check
===================================================  ==============  ==========
core reset to ``u_part3/rst_n``                      -0.074 ns       top, views
same, recovery at ``u_part3/u_reset_sync.stage2``    -0.084 ns       flat
same, at ``u_part3/u_reset_sync.stage1``             +0.070 ns       flat
``scan_in[1]`` to a result bank's scan data pin      +0.174 ns       flat
a partition's ``scan_out`` into its lockup latch     +0.252 ns       top, views
a lane's update product (``delta_q`` to              +0.297 ns       partition
``wr_data_q``)
===================================================  ==============  ==========

The reset path runs from ``u_reset.u_core_sync.stage2`` through 27
buffers of repair, 5.8 ns from the top's strip to partition 3 at the east
end. It was repaired for 7.512 ns and had nothing to spare at 6.781 ns.
The ``res_ready`` path into the results FIFO, the worst functional path of
release 1.2's record at 7.512 ns, is not among the worst at 6.781 ns on
release 1.3's layout. Hold is unchanged by the period: +0.068 ns in the
partition and +0.098 ns at the top.

20b Layout at the faster grade
==============================

Synthesis and every layout stage now read the grade's constraints
(``flow/config/common.tcl`` sets ``run(grade)`` to ``a147``), so each
repair has the faster grade's time. Hold repair does not depend on the
period. Four changes came out of the first layouts:

- Synthesis at 6.781 ns gives the partition 0.2% more cell area, and the
  outline rule widened its die by one site pitch (1,056.96 um). That moved
  every AFE pin of the top by 0.48 um, which ``rebuilt`` caught against
  ``runs/afe_pin_order.csv``. The partition's die is now held at release
  1.3's 1,056.00 x 1,099.98 um (``fp(outline)``), at 53.0% of its core, and
  the top's die and pin order follow unchanged.
- Tie sharing moved a spare register's clock pin off a tie net that an
  earlier group had already kept, and the database refused the move on a
  kept net. The net is now released for the move and kept again.
- The partitions' latency came out at 4.422 ns with six trunk cells, and
  the rule of the nearest whole cell added a seventh (4.624 ns). Each
  ``dlygate4sd1_1`` driving the next falls about 31 ps slower than it
  rises at slow (0.254 against 0.222 ns at its lightest load), so the
  seventh cell shortened ``core_clk_out``'s low phase to 3.587 ns at slow
  and 3.647 ns at typical, under the minima of 3.60 and 3.65 ns. The trunk
  now takes a cell only while the latency stays at or below the 4.60 ns
  target. Six cells gave 3.607 and 3.664 ns.
- The views for hand-off are written from each grade's own SDC, with the
  project's files inlined so that ``set_driving_cell`` is still left out.

20c Sign-off at both grades
===========================

The sign-off command passes all four configurations on the one layout of
each level. Its figures are given in the following table with release
1.3's at 133.12 MHz.

==================================  ====================  ====================  ====================
Figure (slow unless stated)         Release 1.3, a133     2.0, a133             2.0, a147
==================================  ====================  ====================  ====================
Partition setup, func_a             +1.028 ns             +1.355 ns             +0.624 ns
Partition setup, func_b             +1.446 ns             +1.794 ns             +1.063 ns
Partition hold, fast                +0.068 ns             +0.059 ns             +0.059 ns
Top setup, func_a                   +0.617 ns             +0.977 ns             +0.471 ns
Top setup, func_b                   +0.955 ns             +1.190 ns             +0.459 ns
Top hold, fast                      +0.098 ns             +0.061 ns             +0.061 ns
Workload power, block (typical)     108.56 mW             107.90 mW             117.85 mW
IR drop, partition / top            0.075 / 0.119%        0.090 / 0.133%        0.100 / 0.147%
==================================  ====================  ====================  ====================

The top's func_b setup at the faster grade is set by ``clk_a``, which
runs at 6.781 ns in func_b too. ``make worst-paths`` gives the limiting
paths of the flat block at 6.781 ns, as follows.

.. code-block:: text

   Setup, func_a, slow, functional
     startpoint   u_reset.u_core_sync.stage2$_DFF_PP0_/Q
     endpoint     u_nco.phase_low[25]$_DFF_PP0_/RESET_B (recovery check)
     slack        +0.479 ns, arrival 9.989, required 10.468
     largest stages of 27 cells, 5.499 ns from the startpoint
         0.595  hold7472/X (sg13g2_dlygate4sd3_1)
   Setup, func_a, slow, scan data
     startpoint   scan_in[5] (input port clocked by core)
     endpoint     u_results.res_data[5]$_DFF_PP0_/SCD
     slack        +0.407 ns

The core reset tree is again the longest functional path, now into the
NCO rather than into partition 3, and a hold cell on it takes 0.6 ns. The
scan-data class is a ``scan_in`` port through its hold cells. Both close
at the faster grade with 0.4 ns to spare.

20d Clock mux and forwarded clock
=================================

The switch simulation of the routed netlists measures the mux output's
shortest phases given in the following table, against half a ``clk_a``
period less 6 ps at each grade. At 133.12 MHz the layout keeps 5 ps at
every corner, which closes review finding R-11 (DR-14).

=======  ====================  ====================
Corner   a133 (3.750 ns)       a147 (3.385 ns)
=======  ====================  ====================
RTL      3.756 / 3.756 ns      3.390 / 3.391 ns
slow     3.755 / 3.757 ns      3.389 / 3.392 ns
typical  3.755 / 3.757 ns      3.388 / 3.393 ns
fast     3.756 / 3.756 ns      3.390 / 3.391 ns
=======  ====================  ====================

``core_clk_out`` keeps 3.905 / 3.607 ns (high / low) at slow, 3.848 / 3.664
ns at typical and 3.814 / 3.698 ns at fast at 133.12 MHz, against the
released minima (integration notes 3.3). At 147.456 MHz it measures
3.539 / 3.242, 3.482 / 3.299 and 3.448 / 3.333 ns, from which the minima
of that grade are derived by the rule of the slower one.

20e Simulations
===============

The switch, four-state and power simulations run at both grades, each
bench taking the ``clk_a`` period from the grade file. Each corner's SDF
serves both grades, since the SDF writer reads no constraints (written
after each grade's SDC, the two files were equal). ``make check-sim``
passed at both grades in 14.2 minutes. The idle ratio is 3.64% at 133.12
MHz and 3.44% at 147.456 MHz. The case ``switch_grade`` shows a mux rise
6 ps late passing at 133.12 MHz and failing at 147.456 MHz (3.384 against
3.385 ns).

The first-transfer simulation of DR-18 passes on the RTL and on the final
netlists, and fails on release 1.3's port as its case requires
(integration notes 4).

20f Not run or left open
========================

The switch simulation at typical is not part of ``make check-sim`` and was
run by hand at both grades. The sign-off command's power check runs one
workload at the typical corner from a simulation without cell delays, so
glitch power is left out at both grades. The placed size stays over the
release target (``signoff/pending``).
