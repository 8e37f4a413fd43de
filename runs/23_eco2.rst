.. ---------------------------------------------------------------------------
.. 23_eco2.rst  ECO 2, the lane output rounded, in partition metal
.. ---------------------------------------------------------------------------

=====================================================
Run 23: ECO 2, rounding in metal on the partition
=====================================================

ECO 2 changes the lane output of release 2.0 from truncation to rounding
to nearest, ties up (specification 2.4). Release 2.0 (commit 25e3798, run
21) stays as built: its RTL, scripts and layouts are the start, and the
change reaches the routed partition database as a metal-only edit on spare
cells, so that the four partition copies change together. ``make eco2``
makes the patched copy of the sources, synthesizes it, runs the metal
stage and writes the ECO partition's views and the top's timing, views
and GDS on them. The figures are those of the working build, whose layout
is made again from committed files by ``make signoff`` (run 24).

23a Edit
========

In each lane the released netlist forms the inverted bit 19 of the sum's
start value as ``nor(s3_first, acc_q[19])``, which feeds an XOR and an
OR-AND of the subtractor. Rounding clears that bit at the first tap, so
the same loads must see ``nand(!s3_first, acc_q[19])``. The edit list
``eco/eco2/eco.tcl`` finds the nets by function in the released netlist
(``scripts/eco_signals.py``): the nor's output, the register output and
the inverted copies of ``s3_first`` that the release already holds. It
takes the nearest spare ``nand2_1``, feeds it the register and the copy of
``!s3_first`` that the timer sees settle first, and moves both loads of
the nor to its output. The nor stays in place with no load. No inverter is
needed, because the release holds ``!s3_first`` in both lanes.

The following table gives the spares and the distance from each to the
logic it joins.

=========================  ================  ====================  =========
Spare                      Place (um)        Joins                 Distance
=========================  ================  ====================  =========
``spare_lane0_nand2_1_0``  426.72 385.56     lane 0: loads         197 um
                                             ``acc_q[19]``         216 um
                                             ``!s3_first``         67 um
``spare_lane0_nand2_1_1``  435.36 385.56     lane 1: loads         258 um
                                             ``acc_q[19]``         277 um
                                             ``!s3_first``         308 um
=========================  ================  ====================  =========

Both spares come from the group of lane 0, which is nearer to lane 1's
logic than lane 1's own group. Two of the partition's 162 spare cells are
used, so 160 stay free.

The edit touches 9 nets: the two new nets, the two register outputs and
the two copies of ``!s3_first`` that gain a load, the two nor outputs that
lose their loads, and the tie net that held both spares' inputs. The edit
list sets the bound at 12 before the run, and the stage stops above it. A
copy of the edit list with the bound at 8, run by hand on the working
build, stopped the stage as intended:

.. code-block:: text

   Error: metal_eco.tcl, 26 eco: 9 nets touched, over the bound of 8

23b Reroute with the masks held
===============================

``flow/prx_part/metal_eco.tcl`` makes the edits on release 2.0's final
database and writes the patched DEF with the touched nets' wires taken
up. ``flow/common/eco_route.tcl`` reads that DEF in a scratch session,
turns every other routed net into a special net whose shapes are fixed
special wires, and routes the touched nets alone on Metal2 to Metal4 guides
with a top routing layer of Metal4. The router can then move no other
wire, on any layer. ``scripts/eco_splice.py`` takes the touched nets'
entries from the routed DEF into release 2.0's DEF and leaves every other
line as released, and ``flow/prx_part/eco_final.tcl`` reads the result
and writes the final database.

The router reports 0 violations, 1,523 um of wire and 79 vias on the
touched nets. The final database shows 0 antenna violations and 0 DRC
markers (``drt::check_drc``). ``scripts/eco_layers.py`` compares the DEF
with release 2.0's, and the following table gives the nets with a change
on each layer.

==========  ==================  ===========================================
Layer       Nets with a change  Shapes
==========  ==================  ===========================================
Metal1      9                   pin access at the rewired pins
Metal2      9                   short connections
Metal3      9                   east-west runs
Metal4      3                   north-south runs of lane 1's nets
Metal5      0                   straps and signal wiring as released
==========  ==================  ===========================================

The masks that change are Metal1 to Metal4 and Via1 to Via3. No supply
shape changes, and Via4, Metal5, TopVia1 and TopMetal1 are as released.

23c Unchanged parts
===================

The GDS holds its write time, so the layouts are compared by layer
(design review DR-24). ``scripts/gds_xor.py`` compares each cell's own
shapes layer by layer and its instances, and allows changes only in the
named cell and on Metal1 to Metal4 and Via1 to Via3. The case
``tests/cases/gds_xor`` shows it failing on a changed Metal5 strap, an
added Via4, a changed wire of the top's own and an added block instance.
``make eco2-xor`` gives:

.. code-block:: text

   gds_xor prx_part: 8228 cell layers compared, 10 changed, 0 not allowed: PASS
   gds_xor prx_top: 11832 cell layers compared, 10 changed, 0 not allowed: PASS

In both files the changes lie in cell ``prx_part``: Metal1 0.568 um2,
Metal2 44.211 um2, Metal3 219.027 um2 and Metal4 43.263 um2 of XOR, with
via instances added and removed on Via1 to Via3. The top's own cell and
every other cell are unchanged.

The top's DEF is a copy of release 2.0's and is compared byte for byte,
as is the AFE pin order without its header line. The partition's LEF
written from the ECO database lists the supply pins first, and
``scripts/lef_compare.py`` finds every pin and obstruction equal to the
released LEF, which then stands in its place (case
``tests/cases/lef_compare``).

23d Timing at the changed pins
==============================

The stage times the changed pins on the released and the ECO wiring in
func_a at 147.456 MHz (``flow/prx_part/eco_timing.tcl``). The worst path
runs from ``s3_first`` through the copy of ``!s3_first``, the spare and
the carry chain of the sum to ``acc_q[43]``.

====================  ======  ============  ============  ===========  ===========
Pin                   Corner  Setup before  Setup after   Hold before  Hold after
====================  ======  ============  ============  ===========  ===========
lane 0, XOR ``B``     slow    +1.746        +0.714        +0.973       +1.454
lane 0, OR-AND        slow    +1.847        +0.744        +1.104       +1.546
lane 1, XNOR ``B``    slow    +1.966        +0.873        +1.038       +1.570
lane 1, OR-AND        slow    +2.040        +0.879        +1.144       +1.642
lane 0, XOR ``B``     fast    +4.640        +4.135        +0.367       +0.528
lane 1, XNOR ``B``    fast    +4.731        +4.369        +0.389       +0.565
====================  ======  ============  ============  ===========  ===========

A first choice of the copy by distance alone took a copy three buffers
further down the tree of ``s3_first`` and left +0.362 ns at lane 0. The
edit list now takes the copy that settles first, which gains 0.35 ns. The
lane paths stay above the partition's worst setup at both grades.

23e Checks
==========

Equivalence proves the ECO netlist, with spares, fill and scan chains,
equal to the patched RTL with ``scan_en`` held at 0 (``make eco2-equiv``).
Sign-off of the four ECO configurations, the own checks and the hand-off
set are given in the README and in run 24.
