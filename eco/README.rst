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
