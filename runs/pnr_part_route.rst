.. ---------------------------------------------------------------------------
.. pnr_part_route.rst  Partition from placement to GDS and views
.. ---------------------------------------------------------------------------

==================================
Partition layout to GDS and views
==================================

1 Runs
======

The partition was taken from its placed database through the clock tree,
global and detailed route, the repair round, the final database, the GDS
and the hand-off views with ``make route-part views-part``. The sign-off
subset (placement, macros, grid, routing, antenna, slack, clocks,
electrical) was then run on the final DEF. Three runs decided the flow.

The runs are listed in the following table.

=================  ==========================================================
Run                Content
=================  ==========================================================
``part_route_1``   first run to GDS, ``func_a`` repair only
``part_route_2``   sign-off subset on the run with the antenna margin
``part_route_3``   port buffers, scan shift hold repair, AFE hold margin
=================  ==========================================================

2 First run
===========

The tree and both routes closed at the first try. The clock tree meets the
library's fanout limit of 8 with clusters of 8 sinks, and global routing
with the layer adjustments 0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5
ended with no overflow::

    Tightest area (720.0, 547.2) (748.8, 576.0) um: 90% of what detailed routing can fill
    Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

3 Sign-off subset
=================

The subset failed in ``electrical`` alone::

    fail port_buffers: 43 ports meet logic with no buffer or pad between: acc_data[12], ...

Its thinnest hold was 8 ps, a removal check of the partition's own reset
synchronizer in ``scan_shift`` at the fast corner, a mode that the flow did
not repair. The top also showed that its AFE inputs, which go straight from
the ports into the partitions, miss hold at the fast corner by up to
0.15 ns, because the top's budget carries the 5% derates of a 4.7 ns tree.

The partition's placement now puts a buffer on every port, and the clock
stage repairs hold in ``scan_shift`` after ``func_a`` and the AFE inputs
for 0.30 ns more hold than their budget. Antenna repair keeps 30% below
the limit since an earlier top run, in which the four copies of
``afe_data[218]`` reached a ratio of 202.9 against 200 once the top's wire
was added.

4 Results
=========

The figures before and after the changes are given in the following table
(slow corner, ``func_a``, unless stated). The flow's figures come from its
own extraction, the sign-off figures from the subset's.

=============================  ================  ================
Figure                         ``part_route_2``  ``part_route_3``
=============================  ================  ================
setup WNS                      1.274 ns          1.101 ns
hold WNS, fast                 0.056 ns          0.080 ns
sign-off setup slack           1.215 ns          1.103 ns
sign-off hold slack            0.008 ns          0.082 ns
sign-off electrical            fail (43 ports)   pass
standard-cell area             348,503 um2       351,317 um2
utilization                    57.1 %            57.3 %
=============================  ================  ================

The final figures of each mode and corner are given in the following
table, from the flow's extraction.

===========  ======  =========  =========
Mode         Corner  Setup WNS  Hold WNS
===========  ======  =========  =========
func_a       slow    1.101      0.116
func_a       typ     2.298      0.151
func_a       fast    2.657      0.080
func_b       slow    4.005      0.116
func_b       fast    5.561      0.080
scan_shift   slow    28.467     0.116
scan_shift   fast    29.256     0.080
===========  ======  =========  =========

The clock reaches the partition's 2,802 flop and SRAM clock pins between
0.943 and 1.264 ns at the slow corner, a skew of 0.322 ns, and between
0.414 and 0.544 ns at the fast corner. Global routing has no overflow,
detailed routing and the antenna check find nothing, and the sign-off
subset passes in all eight groups.

5 Open points
=============

The sign-off groups outside the subset were not run. The views' latency
file holds the slow corner's register latency, which the top's tree uses.
