.. ---------------------------------------------------------------------------
.. pnr_top_route.rst  Top routing through the strip and the channels
.. ---------------------------------------------------------------------------

==================================================
Top routing through the strip and the channels
==================================================

1 Layout
========

The top routes on Metal1 to Metal5 in the 20 um south space, the three
channels between the partitions and the strip above them, because each
partition's view blocks Metal1 to Metal5 over its whole area. In the strip
the result memory of the third partition and the history memory above it
stand in the middle, and the strip's signals pass them in the slot under
the result memory, in the channel between the two and over them on
Metal5.

2 Runs
======

The runs are listed in the following table.

================  ===========================================================
Run               Content
================  ===========================================================
``top_route_1``   first global route
``top_route_2``   AFE port nets left unbuffered, no diodes on them
``top_route_3``   cells out of the centre channel, slot of 40 um, light shares
``top_route_4``   latch buffers on the H-tree, final run to GDS
================  ===========================================================

3 Causes and fixes
==================

3.1 AFE port nets
-----------------

The first global route did not end::

    GRT-1285 2762 nets must cross the edge of the area from (0.0, 0.0) to (4317.6, 21.6) um
    GRT-9011 Tightest area (3988.8, 28.8) (4017.6, 57.6) um: 525% ...; 80.4% of the die is above 100%

No row lies in the south space, so the repairs had put the AFE inputs'
hold and repair buffers in the strip (``hold8439`` at 8.6, 1300.3 um), and
each word's net crossed its partition twice. Nets of up to 120 um from a
port straight to partition pins are now left as they are, and get no
diode either, since their top wire is a few microns long.

3.2 Centre of the strip
-----------------------

The next runs overflowed around the two memories at the centre, in the
40 um channel between them and in the 20 um slot under the result memory,
which also carries the wires of its south pins. The partition gates and
the trunk's end stood at the channel's mouths. Overflow against the real
tracks stayed after each of these changes until all were made:

- the partition gates moved 140 um east of the SRAMs and the trunk's end
  west of them, 40 um clear of the mouths,
- no cell in the channel or within 30 um of the slot's and channel's ends,
- the slot widened from 20 to 40 um, which makes the die 19 um taller,
- layer shares of 0.10, 0.10, 0.05 and 0.05, since the top's cells are
  sparse and its detailed route takes 10 s.

3.3 Fanout and antennas
-----------------------

The last repeater of three H-tree branches drove the partition pin, eight
lockup latches and a diode, 10 loads against the limit of 8. The latches
now have a buffer of their own. Four antenna faults at the partitions'
``afe_data[218]`` were cured in the partition, see ``pnr_part_route.rst``.

4 Results
=========

The figures of the global route and the final database are given in the
following table.

=============================  ===============  ===============
Figure                         ``top_route_1``  ``top_route_4``
=============================  ===============  ===============
overflow, real tracks          388,552          0
over adjusted capacity         n/a              5 on 5 edges
die                            4317.6 x 1436.4  4317.6 x 1455.3
detailed route violations      not run          0
antenna violations             not run          0
standard-cell area             n/a              302,631 um2
utilization, partitions in     81.6 %           81.3 %
=============================  ===============  ===============

The final timing of each mode and corner is given in the following table,
in ns, against the constraints of commit c9cd5c8, which bound the scan
hops, give ``scan_in`` a budget of 1.0 ns in the functional modes and cut
the capture paths while the chains shift.

===========  ======  =========  =========
Mode         Corner  Setup WNS  Hold WNS
===========  ======  =========  =========
func_a       slow    0.682      0.241
func_a       typ     1.857      0.144
func_a       fast    2.496      0.088
func_b       slow    1.030      0.241
func_b       typ     3.043      0.144
func_b       fast    4.036      0.088
scan_shift   slow    15.445     -2.867
scan_shift   typ     17.043     -1.860
scan_shift   fast    17.945     -1.292
===========  ======  =========  =========

5 Open points
=============

The hold failures in ``scan_shift`` are described in ``pnr_top_clock.rst``.
The sign-off subset was not run at the top, and its port buffer check will
find the AFE ports, which are wired straight to the partitions.
