.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ---------------------------------------------------------------------------

==============================
Rangiora-PRX integration notes
==============================

1 Block
=======

Rangiora-PRX is delivered as one hard block, ``prx_top``, with four copies of
the hardened partition ``prx_part`` inside it. The block is 4,398.24 by
1,474.20 um with the AFE bus on the south edge and every other port on the
north edge. Signals use Metal1 to Metal5, the block's grid uses Metal5 and
TopMetal1, and TopMetal2 is left to the chip.

2 Views
=======

The hand-off views are gathered by ``make handoff`` from a clean checkout
into ``build/handoff/``. They are listed in the following table.

=====================  ===================================================
View                   Use
=====================  ===================================================
GDS                    block layout with the partitions and SRAMs merged
LEF                    abstract of the block and of the partition
Liberty                timing models per mode and corner, block and partition
netlist                final Verilog netlist of each level
SPEF                   extracted parasitics per corner
SDC                    the mode constraints in ``constraints/``
AFE pin order          ``runs/afe_pin_order.csv`` (electrode, bit, x in um)
=====================  ===================================================

Each Liberty model is written in a session with one mode and one corner
loaded, so that the fast model carries the fast clock-to-output, and from the
mode's SDC without its ``set_driving_cell``, which would otherwise count the
port driver into every arc. The wires are extracted with the kit's nominal
rules and their capacitance is scaled for the corner, by 1.12 at slow and
0.88 at fast, as the sign-off command scales it. The SPEF files of the
hand-off carry the same scale in their ``*C_UNIT`` line. With the nominal
wires at every corner, the top's timing through the partitions' models was
up to 0.18 ns optimistic against flat timing at the slow corner, on
``cm_psum``; with each corner's wires it is within 0.07 ns (run record 09). The models of ``func_a`` are named
``prx_top_CORNER.lib`` and ``prx_part_CORNER.lib``, with CORNER one of
``slow``, ``typ`` and ``fast``. The block itself is laid out and signed off on
the partition's ``func_a`` models. The models of ``func_b`` and ``scan_shift``
are named ``prx_top_MODE_CORNER.lib`` and ``prx_part_MODE_CORNER.lib``.

3 Clocks and resets
===================

``clk_a`` (133.12 MHz) and ``clk_b`` (96 MHz) must both run while
``core_rst_n`` is released and while a protocol switch is in progress, since
the glitch-free mux hands over only on falling edges of both clocks. The
minimum reset lengths are 200 ns for ``core_rst_n`` with both clocks running
and four pclk cycles for ``presetn``.

``core_clk_out`` carries core out of the block. The receiver of the result
stream and the AFE are clocked from it, so that their transfers follow the
protocol switch. The stream and AFE budgets (3.1 and 3.5 ns) count from the
mean clock arrival at the block's port registers, which lies behind
``core_clk_out``. In the Liberty models of run 10, at the tables' smallest
load, ``core_clk_out`` follows ``clk_a`` by 2.05 to 2.56 ns at the slow
corner and 0.84 to 1.06 ns at the fast corner, and the stream outputs by
5.18 to 7.63 ns and 2.08 to 2.85 ns, so a receiver clocked from
``core_clk_out`` takes each word on the rising edge after the one that
launched it. The models give the arcs for timing the
receiver. The insertion delay from
``clk_a`` or ``clk_b`` to every core register and SRAM is at most 5.1 ns, to
balance with the touch processor.

4 Modes
=======

The three modes and their constraint files are listed in the following
table.

============  ==========================================  ================================
Mode          Case                                        Files
============  ==========================================  ================================
func_a        core from ``clk_a``                          ``constraints/prx_top_func_a.sdc``
func_b        core from ``clk_b``                          ``constraints/prx_top_func_b.sdc``
scan_shift    ``test_mode`` = 1, ``scan_en`` = 1           ``constraints/prx_top_scan_shift.sdc``
============  ==========================================  ================================

5 Power
=======

The block's TopMetal1 straps are its supply pins. The chip feeds them from
its TopMetal2 straps, crossing each TopMetal1 strap of the block. The static
IR-drop budget of the block is 1.5% in the top and 1.0% in a partition, 2.5%
in all.

6 Test
======

There are eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. Each
passes through a segment of the top and then partitions 0 to 3. The chains
shift on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
