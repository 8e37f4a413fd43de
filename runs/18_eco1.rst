.. ---------------------------------------------------------------------------
.. 18_eco1.rst  ECO 1, the REFUSED interrupt in metal only
.. ---------------------------------------------------------------------------

===================================
Run 18: ECO 1, metal only on spares
===================================

ECO 1 adds ``IRQ_STATUS.REFUSED`` and its enable (specification 11.3) to
the base of release 1.3 (run 17) without a new cell. The patched RTL and
bench are copies made by ``make eco1-src`` from the patches in
``eco/eco1``, and ``make eco1`` runs the top's metal ECO stage with the
edit file ``eco/eco1/eco.tcl`` on the base's final database. The figures
are those of the working build, whose ECO layout is byte-identical to run
19's (commit b760cc9).

18a Plan
========

The patched RTL adds two registers and the logic around them. The edit
file maps it onto 13 spares and reuses the base's own decodes, which
``scripts/eco_signals.py`` finds by function in the base netlist: the word
decodes of ``IRQ_STATUS`` and ``IRQ_ENABLE``, the setup phase, the write
strobe and the strobe of ``IRQ_ENABLE``. The gates are listed in the
following table.

====================  ============  =========================================================
Function              Spare         Inputs
====================  ============  =========================================================
REFUSED register      ``dfrbpq_1``  next state; pclk leaf; the APB reset
enable register       ``dfrbpq_1``  next state; pclk leaf; the APB reset
set term              ``nand3_1``   ``psel``, ``penable``, ``pslverr``
clear term            ``nand3_1``   ``IRQ_STATUS`` decode, write strobe, ``pwdata[1]``
hold term             ``nand2_1``   REFUSED, clear term
next state            ``nand2_1``   set term, hold term
enable load           ``mux2_1``    ``IRQ_ENABLE`` strobe, ``pwdata[1]``, enable
``irq``               ``a21oi_1``,  REFUSED and enable, the base's OVERRUN term; the inverter
                      ``inv_1``     drives the ``irq`` port buffer
read-back select      ``a22oi_1``   both decodes with REFUSED and enable
read-back gate        ``nor2_1``    ``pwrite``, select
read-back merge       ``a21oi_1``,  gate and setup phase, the base's ``prdata[1]`` data; the
                      ``inv_1``     inverter drives the read register's D
====================  ============  =========================================================

The plan touches 36 nets: 13 new ones and 23 of the base whose pins change
(10 signals that gain a load, the ``irq`` and ``prdata[1]`` nets that are
cut, a pclk leaf, the reset net and the tie nets that lose a spare input).
It allows the router to move a third as many again aside, so the ECO's
configuration bounds ``nets_rerouted`` at 48.

18b Spares and distances
========================

Twelve spares come from the group ``cmd_sync0``, which stands next to the
APB's interrupt and read logic, and the second AND-OR from ``results1``,
since a group holds one. The distance of a spare to the logic it joins is
the distance to the nearest base pin on each of its nets, the largest of
those (``build/prx_top_eco1/eco/eco_report.tsv``).

==================================  ================  ==============
Spare                               Place (um)        Distance
==================================  ================  ==============
``spare_cmd_sync0_dfrbpq_1_1``      1,941.1 1,319.2   60.3 um
``spare_cmd_sync0_dfrbpq_1_0``      1,928.2 1,319.2   50.9 um
``spare_cmd_sync0_nand3_1_0``       1,966.6 1,315.4   261.6 um
``spare_cmd_sync0_nand3_1_1``       1,929.1 1,323.0   206.5 um
``spare_cmd_sync0_nand2_1_1``       1,957.4 1,319.2   new nets only
``spare_cmd_sync0_nand2_1_0``       1,954.1 1,319.2   new nets only
``spare_cmd_sync0_mux2_1_0``        1,942.6 1,323.0   224.7 um
``spare_cmd_sync0_a21oi_1_0``       1,959.4 1,323.0   218.3 um
``spare_cmd_sync0_inv_1_1``         1,965.1 1,323.0   269.6 um
``spare_cmd_sync0_a22oi_1_0``       1,966.6 1,323.0   171.0 um
``spare_cmd_sync0_nor2_1_1``        1,948.8 1,323.0   250.4 um
``spare_results1_a21oi_1_0``        2,178.2 1,160.5   320.9 um
``spare_cmd_sync0_inv_1_0``         1,957.9 1,323.0   253.9 um
==================================  ================  ==============

18c Reroute and masks
=====================

The stage takes up the wires of the 23 base nets, routes the 36 nets first
on global-route guides up to Metal4, and leaves fill and every cell where
it was. ``scripts/eco_layers.py`` compares the DEF with the base's: 41 nets
changed (13 new, 28 rerouted, of which 5 were moved aside by the router)
and no special net. Sign-off's frozen check counts the same 41, and
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are 0. The changed shapes per layer are given in the following table.

==========  ==================  =====================================================
Layer       Nets with a change  Cause
==========  ==================  =====================================================
Metal1      38                  pin access and via enclosures at the rewired pins
Metal2      41                  short connections
Metal3      39                  east-west runs
Metal4      22                  north-south runs between the spares and the APB logic
Metal5      22                  the router's jogs over crowded Metal3, on signal
                                tracks between the supply straps
TopMetal1   0                   held by the frozen check
==========  ==================  =====================================================

The vias between them, Via1 to Via4, change with these wires, so the
masks that change are Metal1 to Metal5 and Via1 to Via4. No supply
shape changes on any layer, and TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged. The guides end at Metal4, but the router still takes
Metal5 for jogs. Keeping it off Metal5 would need either a top routing
layer of Metal4, which makes the router route every net with Metal5 wire
again, or Metal5 blockages in the free space around the ECO, which in one
trial disturbed 145 nets. Metal5 carries the top's straps, so the grid's
layer changes, though only in signal tracks.

18d Timing at the changed endpoints
===================================

The stage times the changed endpoints with the routed parasitics before
and after the change, at slow and fast in func_a. Both new registers are
spares, unclocked in the base.

=================================  ========  =============  =============
Endpoint                           Corner    Setup before   Setup after
                                             / hold before  / hold after
=================================  ========  =============  =============
``u_apb.prdata[1]`` D              slow      +13.058 /      +11.426 /
                                             +0.668         +1.972
``u_apb.prdata[1]`` D              fast      +17.392 /      +16.867 /
                                             +0.232         +0.651
``irq`` port                       slow      +19.074 /      +18.476 /
                                             +0.382         +0.573
``irq`` port                       fast      +19.502 /      +19.299 /
                                             +0.124         +0.181
REFUSED register D                 slow      unclocked      +16.517 / +0.363
REFUSED register D                 fast      unclocked      +18.578 / +0.109
enable register D                  slow      unclocked      +16.726 / +0.501
enable register D                  fast      unclocked      +18.632 / +0.171
=================================  ========  =============  =============

Sign-off of ``prx_top_eco1`` gives +0.616 ns setup and +0.098 ns hold over
the whole top, against +0.617 and +0.098 ns for the base, and 108.57 mW
against 108.56 mW.

18e Checks
==========

``signoff run signoff/prx_top_eco1.toml`` passes with the locked limits of
the top and its frozen table: equivalence of the ECO's netlist with the
synthesized patched RTL, the RTL check, the patched bench (twelve runs,
the REFUSED steps in ``commands`` and the delay-load reads in
``linelock``), coverage and mutants of the patched RTL. Its mutation run
kills control mutant 95, which survives on the base, and leaves the base's
other survivors: 15, 17, 18 and 20 of all mutants (a constant in the CM
unit's window, the never-reset difference register, and two inverted SRAM
clocks) and control mutants 96 (``setup`` held at 1 in the ``prdata``
logic) and 102 (a case match of the sequencer's ``stop_pending``). The
bars allow them, and no test kills them yet. Mutant 96 is visible at the
ports, since ``PSLVERR`` and ``PRDATA`` would then also change after the
access phase, which the bench does not check.

The ECO's scan flops are unchanged and the two new registers are in no
chain, so scan does not test them. The REFUSED set and clear cannot meet
in one cycle at the ports, so the priority of the set is shown by
equivalence alone.
