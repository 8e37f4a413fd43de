Metal-only changes
==================

A functional change after a layout is released is made in metal where the
spare cells allow it (specification 11). The stage
``flow/prx_top/metal_eco.tcl`` takes the released top's final database
(``BASE_DIR``), an edit list (``ECO_FILE``) that maps the new logic onto
named spares, and the highest layer for the new routing guides
(``ECO_GUIDE_TOP``). It joins the spares, routes the touched nets again and
writes the final database, DEF, netlist and GDS of the changed top.

ECO 1
-----

ECO 1 added ``IRQ_STATUS.REFUSED`` and its enable to release 1.3 in
spare cells. ``eco1/rtl.patch`` and ``eco1/tb.patch`` are its changes to
the RTL and the testbench, and ``eco1/eco.tcl`` is its edit list. From
release 2.0 both patches are part of ``rtl/`` and ``tb/``, so every layout
holds the registers as ordinary logic on the scan chains. The make rules,
the sign-off configuration and the bench of the ECO 1 layout stand at
commit b760cc9, from which release 1.3 is built (README).

ECO 2
-----

ECO 2 rounds the lane output to nearest, with ties up, in place of the
truncation of release 2.0 and earlier (specification 2.4). It changes the
partition only, in both lanes. ``eco2/rtl.patch`` changes stage 4 of
``rtl/part/prx_lane.sv``, where a channel's sum starts from its difference
with the fraction 0x7FFFF in place of 0xFFFFF. Once every product is taken
off, its integer part is then ``d - ((sum + 2^19) >>> 20)``. No register or
port is added. ``eco2/model.patch`` gives the reference model the same
formula. Release 2.0's ``rtl/`` and ``model/`` stay as they are.

The testbench needs no change, so ECO 2 has no ``tb.patch``. The 12 runs of
``tb/runs.txt`` pass on a copy of the sources with both patches applied
(``signoff run signoff/prx_top.toml --only lock,design,bench``, 12 of 12
``BENCH PASS`` in 61 s), and also with ``clk_a`` at 147.456 MHz (run 24).
With ``model.patch`` alone, on release 2.0's RTL, 11 of the runs fail at
the first result word. The idle run, which captures no sample, passes.
Sign-off's coverage and mutation checks run on the patched sources in the
ECO configurations (``signoff/prx_part_eco2.toml`` and the others).

``eco2/eco.tcl`` is the edit list of the metal stage. In each lane a spare
``nand2_1`` takes the register ``acc_q[19]`` and an inverted copy of
``s3_first`` that the released netlist holds, and takes over the loads of
the nor that formed the inverted start bit. It also sets the bound of 12
rerouted nets, above which the stage stops. ``make eco2`` runs the stage on
release 2.0's final partition database: the edits
(``flow/prx_part/metal_eco.tcl``), the reroute of the touched nets up to
Metal4 with every other wire held as special wiring
(``flow/common/eco_route.tcl``), the splice of the rerouted nets into the
released DEF (``scripts/eco_splice.py``) and the final database
(``flow/prx_part/eco_final.tcl``). It then writes the ECO partition's views,
times the released top on them, merges its GDS, proves the ECO netlist
equal to the patched RTL and compares both GDS files with release 2.0's by
layer (``make eco2-xor``). Run 23 gives the figures.

The directed test ``tests/lane_rounding`` drives one partition at its ports
from the model with ECO 2. It takes the taps and the period flags from the
model and puts one sample in each symbol, so that every sample's ``y`` is
dumped and read back from the I word of a tone held at phase 0. The
weights are set through the ports, by one training step after errors of 0,
so that both forms train the same weights. No weight memory is preloaded.
The test runs two frames:

- A directed frame gives every weight of channel c the value 64 E_c (E_c
  from 1 to 2,047 in magnitude, in pairs of opposite sign) and delays taps 1
  to 15 by one sample. The sum is then 64 E_c P with
  P = CM[n] + 15 CM[n-1], and P is steered to give sums with bit 19 set and
  clear, exact ties of both signs, and ``y`` at +32767 and -32768, reached
  by rounding from inside the range and by clamping from outside.
- A random frame trains 16 random weights a channel and measures the mean
  error of ``y`` against ``d - sum / 2^20`` over 128 samples of the 32
  channels, leaving out outputs beyond the limits.

Every dump word is compared with the model, and each case must be met a
set number of times. The make targets are listed in the following table.

===========================================  ===============================================
Target                                       Run
===========================================  ===============================================
``make check-lane-rounding-rtl``             ``rtl/`` with ``eco2/rtl.patch``
``make check-lane-rounding-netlist``         the partition netlist ``ROUNDING_NETLIST``, by
                                             default that of the newest layout
``make check-lane-rounding-case``            the case ``tests/cases/lane_rounding``: ECO 2's
                                             RTL passes, release 2.0 fails on every tie and
                                             set bit 19 alone with a bias of +0.45 to +0.55
                                             LSB, and ties rounded down fail on the ties
                                             alone
===========================================  ===============================================

The case takes release 2.0 as its RTL, or as the partition netlist named by
``ROUNDING_RELEASED``. CI runs it on the RTL. The netlist run is not part of
``make check-sim``, since the layout built from ``rtl/`` is release 2.0's,
which fails it. ``make eco2-checks-sim`` runs it on the ECO layout's
netlist.

With seed 1 the two frames check 7,680 outputs, 704 of them with a sum of 0. Of these, 222 are exact
ties (109 with a positive sum), 3,175 have bit 19 set, 3,475 have it clear
with a sum other than 0, and 8 reach a limit by rounding and 96 by
clamping. The results are given in the following table, each from a run of
the test as it stands at commit 8a25b1f. The bias is the mean of
``y - (d - sum / 2^20)`` in output LSB over the random frame's 4,096
channel samples, positive where ``y`` lies above the exact value.

===========================================  ===============  ==============  =========  ====
Form                                         Outputs wrong    Words wrong     Bias, LSB  Time
===========================================  ===============  ==============  =========  ====
Release 2.0, final partition netlist of      3,399            26,554          +0.5016    6 s
run 21
Release 2.0, RTL (``--released``)            3,399            26,554          +0.5016    2 s
ECO 2, RTL (``check-lane-rounding-rtl``)     0                0               +0.0002    2 s
ECO 2, RTL synthesized (``synth-part``)      0                0               +0.0002    4 s
ECO 2, metal-edited layout                   0                0               +0.0002    5 s
(``build/prx_part_eco2/final/prx_part.v``,
sha256 8a7f6607)
===========================================  ===============  ==============  =========  ====

Release 2.0 fails on all 3,397 ties and set bits 19, and on 2 of the 4
outputs that reach -32768 by rounding (exact values -32767.5 and
-32767.75), which it truncates to -32767. It is right on every sum with
bit 19 clear. Its summary line reads as follows.

.. code-block:: text

   BIAS +0.5016 LSB over 4096 channel samples, y - (d - sum/2^20) from +0.0006 to +0.9999

With ECO 2 the same line reads ``BIAS +0.0002 LSB ... from -0.4997 to
+0.4997``. Both ranges lie inside those of specification 2.4. The case runs
in about 5 s on the RTL and 9 s with release 2.0's netlist.

ECO 3
-----

ECO 3 mends three faults of the top's logic and lays the top out again
around ECO 2's partition, which stays as it is. ``eco3/rtl.patch`` changes
four files of ``rtl/top``. ``make eco3-src`` applies ECO 2's patches and
then ECO 3's to a copy in ``build/eco3/src``, so ``rtl/`` and ``model/``
stay as released. The model needs no change.

===========================  ==================================================  ===========================================
Fault                        Change                                              Test (``tb/``)
===========================  ==================================================  ===========================================
Status after a core reset    ``prx_apb.sv``: a flag cleared while the core       ``resets``: ``STATUS`` read every two pclk
                             reset is seen in pclk and set by the first copy     cycles from eight releases, then the
                             of a snapshot with toggle 1 masks the status        counters and ``TAP_DELAY``
                             fields in place of the synchronized reset
Line edges in a frame's      ``prx_sequencer.sv``, ``prx_top.sv``: the line      ``frame``: three edges after the last flush
tail                         unit takes edges only while the frame still has     of a frame with 15 lines
                             periods, not in the drain after the last flush
``TAP_DELAY`` during a       ``prx_cmd_sync.sv``: the tap delays of the          ``linelock``: ``TAP_DELAY[1]`` to ``[15]``
line-locked load             snapshot have a gate of their own, closed while     read in turn over a load at a frame start
                             the line unit is busy
===========================  ==================================================  ===========================================

The three tests fail on release 2.1's sources (``make eco2-src``, bench of
``signoff/prx_top_eco2.toml``) and pass on ECO 3's, as run 26 records.

``make eco3`` synthesizes the patched top on the placed partition's views,
runs the release's top flow in ``build/prx_top_eco3`` with ECO 2's
partition views and GDS (``TOP_PART_VIEWS_DIR`` and ``TOP_PART_GDS`` of
``flow/layout.mk``), proves the synthesized top equal to the patched RTL
and compares ECO 2's partition with release 2.0's (``make eco2-xor-part``).
The new top also levels the partitions' clock pins, so that every core sink
lies between 4.3 and 5.1 ns at slow (specification 5.4). The configurations
``signoff/prx_part_eco3.toml`` and ``signoff/prx_top_eco3.toml``, with
their ``_a147`` forms, sign off release 2.2: ECO 2's partition layout with
ECO 3's sources, and ECO 3's top. ``make eco3-checks`` and ``make
eco3-handoff`` run the own checks and the hand-off on them.

ECO 2's rules for the top (``make eco2-top``, ``make eco2-xor``) and the
configurations of releases 2.0 and 2.1 stay in the tree, outside
``make signoff`` and CI. They run at commit 6e318db, where the top flow and
the testbench are those of release 2.1.

ECO 4
-----

ECO 4 lets the line unit take ``line_sync`` edges only while a period runs
(specification 2.8). ``eco4/rtl.patch`` adds the sequencer's period kind to
the line unit's running signal, so that an edge between a START and its
prime period, or between the flush before a protocol switch and the next
segment start, is ignored as one in the drain is. The drain term of ECO 3
stays, which keeps the change a single gate in the released netlist.
``eco4/model.patch`` gives the reference model the same rule: an edge
after a flush is ignored until the next segment starts (``model/README.rst``
1.1). ``make eco4-src`` applies the patches of ECO 2, 3 and 4 in order to a
copy in ``build/eco4/src``, so ``rtl/`` and ``model/`` stay as released.
The model's self-test has a case of that input, which fails on ECO 3's copy
and passes on ECO 4's (``make model-test-eco3``, ``make model-test``). The
bench gives the model no edge outside a prime or sample period, and its
runs of release 2.3's configurations pass on the patched model (run 30).

Two tests of the bench cover it (``tb/README.rst`` 2.5): an edge 6 to 38 ns
after the ``CTRL`` write of a START, at the end of ``frame``, and an edge 55
to 85 ns after the flush of an in-frame switch, both ways, at the end of
``switch``. Both fail on ECO 3's sources and pass on ECO 4's (run 28).

The change is made in metal on ECO 3's final top, which ``make eco3`` still
builds as the base. ``eco4/eco.tcl`` finds two nets by function in ECO 3's
netlist, the raw edge (the synchronizer's last stage and not
``line_last``) and the idle decode of the period kind, and puts a spare
``mux2_1`` between the raw edge and its one load. The idle decode selects
the mux's tie-low input. The stage ``flow/prx_top/eco_edit.tcl`` makes the
edit, ``flow/common/eco_route.tcl`` routes the touched nets with every
other wire held, ``scripts/eco_splice.py`` puts them into ECO 3's DEF and
``flow/prx_top/eco_final.tcl`` writes the final database. Signal nets whose
wires cross the spare on Metal1 or Metal2 are routed again too, since a
held wire there blocked the way to a pin that changes net. The edit list
bounds the rerouted nets at 8, and the sign-off configurations
``signoff/prx_top_eco4.toml`` and ``_a147`` freeze ECO 3's cells, clock
tree, pins and layers from Metal5 up. ``make eco4-xor`` compares the GDS
with ECO 3's by layer and the DEF net by net, and the AFE pin order with
ECO 3's.

The sign-off command compares the final netlist with the resynthesized
RTL and with the patched RTL, so the stage has no equivalence run of its
own on the layout. ``make eco4-equiv`` proves the synthesized top equal to
the patched RTL. Release 2.3 is signed off by
``signoff/prx_part_eco4.toml``, ``signoff/prx_top_eco4.toml`` and their
``_a147`` forms, and ``make eco4-checks`` and ``make eco4-handoff`` run the
own checks and the hand-off on them.

ECO 3's layout rules stay in the build as the base of ECO 4. ECO 3's
sign-off configurations, own checks and hand-off (``signoff/*_eco3*.toml``,
``make eco3-checks``, ``make eco3-handoff``) stay in the tree, outside
``make signoff`` and CI, and run at commit 401300f, where the testbench is
release 2.2's.
