.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ---------------------------------------------------------------------------

==============================
Rangiora-PRX integration notes
==============================

1 Block
=======

Rangiora-PRX is delivered as one hard block, ``prx_top``, on IHP SG13G2,
with four copies of the hardened partition ``prx_part`` and five SRAMs of
its own. It runs in three modes on one layout: ``func_a`` (core at
133.12 MHz), ``func_b`` (96 MHz) and ``scan_shift``. This is release 1.1.
Run 12 is ``make signoff`` on a fresh clone of commit 2df9b6a, with
``signoff run --release`` on both levels in the same build.

1.1 Outlines
------------

The outlines are read from the final DEF and the LEF of each level (run 12)
and are listed in the following table. Both have their origin at the lower
left corner, and neither LEF has an ``ORIGIN`` offset.

=========  ======================  ============  ===============================
Level      Size, um                Area, um2     Origin in the top, um
=========  ======================  ============  ===============================
prx_top    4,398.24 x 1,474.20     6,483,885     \-
prx_part   1,060.32 x 1,103.76     1,170,338     (20.16 + 1,099.20p, 20.16)
=========  ======================  ============  ===============================

Partition p (0 to 3) is placed unmirrored, with 38.88 um channels between
neighbours. The logic and SRAMs of the top stand in the strip above the
partitions.

1.2 Pins
--------

Every signal pin is a 0.20 by 0.80 um rectangle on Metal4 that touches the
outline. No pin lies on the east or west edge. The pins of each edge are
given in the following table, with x the pin centre (run 12).

=========  ======  =====  ===================================  =========  ======================
Level      Edge    Pins   Ports                                Pitch, um  x, um
=========  ======  =====  ===================================  =========  ======================
prx_top    south   1,549  ``afe_data``, ``afe_convert``        2.40       76.32 to 4,321.92
prx_top    north   143    all others                           2.88       1,992.96 to 2,401.92
prx_part   south   396    ``afe_data``                         2.40       56.16 to 1,004.16
prx_part   north   103    all others                           2.88       752.16 to 1,045.92
=========  ======  =====  ===================================  =========  ======================

The AFE pins stand in groups under each partition and in each channel, in
electrode order from west to east (interface 1.1). The position and layer
of every bit are in ``runs/afe_pin_order.csv``, which is written from the
final DEF. ``afe_convert`` is at x = 2,214.72 um.

Signals are routed on Metal1 to Metal5. The LEF of the top obstructs
Metal1 to Metal5 and TopMetal1 over the whole outline, apart from its
pins. The LEF of the partition obstructs Metal1 to Metal5 and leaves
TopMetal1 to its supply pins. TopMetal2 is left to the chip. Neither LEF
obstructs it, and neither GDS holds a TopMetal2 shape (run 12, layout
figures). The chip may route signals and its own straps over the block on
TopMetal2.

2 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the
vertical TopMetal1 straps of the grid, 2.20 um wide at a pitch of 73.28 um,
with VDD and VSS alternating 36.64 um apart. They are listed in the
following table from the LEF of each level (run 12), with k counting from
0.

=========  =====  ======  ==================  =====================================
Level      Net    Straps  Centre x, um        Pin extent y, um
=========  =====  ======  ==================  =====================================
prx_top    VDD    59      72.80 + 73.28k      0 to 16.88 and 1,127.20 to 1,474.20
prx_top    VSS    60      36.16 + 73.28k      0 to 16.88 and 1,127.20 to 1,474.20
prx_part   VDD    14      52.64 + 73.28k      0 to 1,103.76
prx_part   VSS    15      16.00 + 73.28k      0 to 1,103.76
=========  =====  ======  ==================  =====================================

Three VDD straps of the top stand in the channels (x = 1,098.72, 2,197.92
and 3,297.12 um) and are pins over their whole height. The other straps
of the top continue the partitions' straps at the same x. Over each
partition the top joins the two with TopMetal1 bridges, which are in the
DEF but are not pins in the LEF.

Horizontal TopMetal2 straps of the chip must cross the block both in the
strip (y = 1,127.20 to 1,474.20 um) and in the band along the south edge
(y = 0 to 16.88 um), with a via on every VDD and VSS strap that they cross.
The sign-off figures below hold every pin shape at the rail, which feeds
each partition's straps from both ends. A block fed from the strip alone
draws the partitions' current through the whole height of TopMetal1, which
those figures do not cover.

The static IR-drop limit is 2.5% per rail for the block, shared as 1.0% in
a partition and 1.5% in the top. The figures of run 12's sign-off at 1.2 V
are given in the following table. The figure of the top counts the
partitions' current as well. On the workload run at the typical corner the
block draws 140.9 mW, of which each partition draws 29.98 mW.

=========  ======  ===================  ===================
Level      Limit   VDD                  VSS
=========  ======  ===================  ===================
prx_part   1.0%    0.065% (0.78 mV)     0.058% (0.69 mV)
prx_top    1.5%    0.095% (1.14 mV)     0.141% (1.69 mV)
=========  ======  ===================  ===================

3 Clocks
========

3.1 Clocks by mode
------------------

The clocks of each mode are listed in the following table. The four input
clocks are asynchronous to each other, and every crossing between them is
synchronized inside the block (specification 7).

================  ===================================  ==========  ==========  ============
Clock             Defined on                           func_a      func_b      scan_shift
================  ===================================  ==========  ==========  ============
``clk_a``         port                                 7.512 ns    7.512 ns    held at 0
``clk_b``         port                                 10.416 ns   10.416 ns   held at 0
``pclk``          port                                 40 ns       40 ns       \-
``scan_clk``      port                                 \-          \-          40 ns
``core``          ``u_clock_entry.u_mux.u_merge/Y``    clk_a       clk_b       \-
``scan_pclk``     ``u_clock_entry.u_apb_merge/Y``      \-          \-          scan_clk
``core_clk_out``  port                                 core        core        scan_clk
================  ===================================  ==========  ==========  ============

``core``, ``scan_pclk`` and ``core_clk_out`` are generated clocks with a
combinational source and take the clock named in each column. In
``scan_shift`` the test muxes put ``scan_clk`` on every tree, and
``scan_pclk`` is its branch to the APB registers.

3.2 Mux and tree
----------------

The mux hands over only on falling edges of both clocks, so ``clk_a`` and
``clk_b`` must both run while ``core_rst_n`` is released and while a
protocol switch is in progress. The mux must never pass a phase shorter
than 3.75 ns (``set_min_pulse_width`` on its output). The half period of
``clk_a``, 3.756 ns, leaves 6 ps for duty-cycle distortion from the port to
the mux output. The switch simulation drives ``clk_a`` with exact half
periods and measures 3.755 ns high and 3.757 ns low at slow, and 3.756 ns
high and low at fast (run 12). At slow 5 ps are left for any duty-cycle
error of ``clk_a`` at the port.

The insertion delay from ``clk_a`` or ``clk_b`` to every core register and
SRAM is at most 5.1 ns, to balance with the touch processor. Run 12
measures 4.775 ns (func_b, slow), with 0.642 ns of skew across the block
and 0.430 ns inside a partition. The mux synchronizers and the APB
registers are ahead of the core trunk and have a shorter latency.

No pin of a clock network may see a transition slower than 0.25 ns, and
the clock ports count as such pins. The chip must deliver ``clk_a``,
``clk_b``, ``pclk`` and ``scan_clk`` within that limit. With a
``sg13g2_buf_4`` driving each clock port, as the SDCs assume, the worst
clock-path transition is 0.230 ns at slow, 0.176 ns at typical and
0.147 ns at fast (run 12, ``make check-clock-slew``).

3.3 Forwarded clock
-------------------

``core_clk_out`` carries core out of the block. The receiver of the result
stream and the AFE are clocked from it, so that their transfers follow the
protocol switch. The stream and AFE budgets (3.1 and 3.5 ns) count from
the mean clock arrival at the port registers, which lies behind
``core_clk_out``. A receiver clocked from ``core_clk_out`` therefore takes
each word on the rising edge after the one that launched it.

Both interfaces are timed on the rising edge of ``core_clk_out`` alone.
The receiver takes ``res_data``, ``res_valid`` and ``res_last`` and drives
``res_ready`` on it (interface 1.2). The AFE takes ``afe_convert`` on it too,
since the specification counts the conversion and the capture in core
cycles from the rising edge (specification 3.1 and 4.1). The falling edge
must not be used, because the outputs can change after it at the slow
corner, as the arcs below show.

The clock tree from the mux to the port adds its own duty-cycle distortion
to the mux output phases of section 3.2, so the phases at ``core_clk_out``
are specified separately. The receiver and the AFE must accept them at
their clock pins, together with whatever the chip's wiring adds. The
shortest phases at the port are measured by the switch simulation of the
routed netlists with each corner's extracted delays, the wire capacitance
scaled as sign-off scales it and the port loaded with the 10 fF of the
SDCs (run 12's layout). They are given in the following table with the
specified minimum, which is the measured phase less 10 ps, rounded down to
10 ps. ``make check-switch-netlist`` fails when a phase at the port is
shorter than the minimum. It runs at slow and fast, and at typical with
``SWITCH_CORNERS=typ``.

======  =================  ================  =================  ================
Corner  Measured high, ns  Measured low, ns  Minimum high, ns   Minimum low, ns
======  =================  ================  =================  ================
slow    3.900              3.612             3.89               3.60
typ     3.846              3.666             3.83               3.65
fast    3.813              3.699             3.80               3.68
======  =================  ================  =================  ================

The figures cover every phase of the run, on either input clock and across
each switch. The low phase is the shorter one at every corner, 0.144 ns
under the half period of ``clk_a`` at slow.

The Liberty models give the arcs for timing the receiver and the AFE.
Since release 1.1 they also carry the combinational arc from
``core_rst_n`` to ``res_valid`` and ``afe_convert`` through the port gate
(section 4). The arcs of the func_a models are given in the following
table (run 12). Every range spans the tables' transitions and both edges,
and the output arcs are taken at the tables' smallest load. In func_b the
same arcs, from ``clk_b``, lie within 0.03 ns of these, and the arc from
``core_rst_n`` is the same.

================================================  =============  ================  ================
Arc, from ``clk_a`` unless named                  Type           Slow, ns          Fast, ns
================================================  =============  ================  ================
``core_clk_out``                                  combinational  1.83 to 2.32      0.76 to 0.98
``res_data``, ``res_valid``, ``res_last``         output         4.95 to 7.43      2.08 to 3.16
``afe_convert``                                   output         5.43 to 6.92      2.21 to 2.98
``res_ready``                                     setup          -1.85 to -1.10    -0.87 to -0.50
``res_ready``                                     hold           4.20 to 5.00      1.85 to 2.26
``afe_data``                                      setup          -3.10 to -1.72    -1.39 to -0.73
``afe_data``                                      hold           3.37 to 4.76      1.48 to 2.17
``core_rst_n`` to ``res_valid``, ``afe_convert``  combinational  0.52 to 1.66      0.20 to 0.76
================================================  =============  ================  ================

The setup and hold figures are referred to ``clk_a`` at the port, whose
edge reaches the port registers several nanoseconds later, so the setup
figures are negative and the hold figures large.

4 Resets
========

Both resets are low active and are released through a synchronizer in
each domain they serve. ``presetn`` is asserted asynchronously.
``core_rst_n`` is taken on the clocks: the clock mux stops core after at
most one more rising edge of ``core_clk_out``, and core and the partitions
are cleared a full period later, about 30 ns after the fall at most
(specification 6.1). They are listed in the following table.

================  ===================  ======================  ==============  ========================
Reset             Domains              Minimum length          Clocks running  State after it
================  ===================  ======================  ==============  ========================
``core_rst_n``    core, clk_a, clk_b   200 ns                  clk_a, clk_b    idle, protocol A
``presetn``       pclk                 4 pclk cycles (160 ns)  pclk            registers at reset value
================  ===================  ======================  ==============  ========================

The 200 ns of ``core_rst_n`` cover the two reset stages and the stopped
flag on ``clk_b`` with the reset tree (about 30 ns) and the two pclk
stages of ``STATUS.CORE_RESET`` (80 ns). After the release core starts on
``clk_a`` through the mux handshake. While ``presetn`` is low the APB holds
``pready`` low. The SDCs bound each reset port by 7.512 ns without clock
latency and check no hold on it, and a reset may change at any phase. In
test mode the synchronizers are bypassed, and both resets must stay high
while the chains shift.

Within 5 ns of the fall of ``core_rst_n``, ``res_valid`` and
``afe_convert`` are low (specification 6.2), held low by the port through
a gate ahead of the output buffers. ``make check-reset`` times the fall of
each output from the fall of ``core_rst_n`` through that gate in flat
timing. It leaves out the flops' clear arcs, because the core clear comes
only after the stop, long after the gate. Run 12 gives 0.649 ns for
``res_valid`` and 1.049 ns for ``afe_convert`` at slow (0.244 and 0.396 ns
at fast). The Liberty models carry the arc from ``core_rst_n`` to both
outputs, so chip timing can check it against the port's own bound.

5 Test
======

Every flop except the clock-mux synchronizers, enables and stopped flags
and the reset synchronizers is a scan flop.
Eight chains run from ``scan_in[k]`` through a segment of the top and then
through partitions 0, 1, 2 and 3 to ``scan_out[k]``. A chain takes 349 or
350 shift cycles in a partition and 1,732 to 1,737 through the block, as
the scan simulations of run 12 counted them.

A chain passes a lockup latch wherever it changes clock tree and where
it enters a partition, 40 latches in the top (run 12). No chain ends on
the first stage of a synchronizer. The clock gates take ``test_mode`` on
their test enable, and ``scan_en`` reaches every scan enable pin through
buffers alone. Each ``scan_out[k]`` leaves through an AND with
``test_mode`` and a port buffer, so it is 0 in the functional modes. The
15 lockup latches whose hop joins a pclk tree and a core tree are each
followed by an AND with ``test_mode``, so that outside test no scan data
pin follows the other clock.

The chains shift on ``scan_clk`` (40 ns) with ``test_mode``, ``scan_en``,
``core_rst_n`` and ``presetn`` at 1, and with ``clk_a`` and ``clk_b`` held
low. This stops the mux-enable and reset synchronizers, the only flops
outside the chains. The ``scan_shift`` SDC budgets ``scan_in`` and
``scan_out`` at 10 ns against the mean arrival of ``scan_clk`` at the
registers, and the tester must hold ``scan_in`` for 1.0 ns after that
arrival. In run 12 the shift simulation with typical-corner delays passes
through every chain at both levels. It is judged from 10 ns, and its only
timing-check violations, two recovery checks at 0.107 ns in the top, come
before that, while the tie cells and clock inverters leave X
(specification 10.1). In func_a and func_b, ``test_mode`` and ``scan_en``
must be 0 and ``scan_in`` must be held still. Capture, with ``test_mode``
at 1 and ``scan_en`` at 0, is not a constrained mode, and the hand-off
holds no test patterns.

6 Modes and views
=================

The source constraints of a mode are ``constraints/prx_top_MODE.sdc`` and
``constraints/prx_part_MODE.sdc``, which source the level's common file
and, in the top's functional modes, ``prx_top_crossings.sdc``. func_a and func_b take core from ``clk_a`` and
``clk_b`` respectively, with ``test_mode`` and ``scan_en`` at 0. scan_shift
holds ``test_mode``, ``scan_en`` and both resets at 1 and ``clk_a`` and
``clk_b`` at 0.

Every SDC sets 0.21 ns of setup and 0.05 ns of hold uncertainty, a 5%
derate and the 0.25 ns clock-path transition limit. It drives every input
from a ``sg13g2_buf_4`` and loads every output with 10 fF, which stand in
for the chip's drivers and loads. The port budgets are those of interface
section 1.

6.1 Hand-off set
----------------

``make handoff`` gathers the views of both levels from the final layouts
into ``build/handoff/``. They are listed in the following table. CORNER is
``slow``, ``typ`` or ``fast``, which are the kit's ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (``fast_1p32V_m55C`` for the
SRAMs). LEVEL is ``prx_top`` or ``prx_part``. MODE is any of the three
modes for the SDC, and ``func_b`` or ``scan_shift`` for the Liberty models,
since the func_a models carry no mode in their name.

================  ==========================================  ===========================================
View              Files                                       Contents
================  ==========================================  ===========================================
GDS               ``LEVEL.gds``                               cells, SRAMs and, in the top, partitions
LEF               ``LEVEL.lef``                               outline, pins and obstructions
Liberty           ``LEVEL_CORNER.lib``                        func_a model of each corner
Liberty           ``LEVEL_MODE_CORNER.lib``                   func_b and scan_shift models
Netlist           ``LEVEL.v``                                 final Verilog netlist
SPEF              ``LEVEL_CORNER.spef``                       extracted parasitics, scaled for the corner
SDC               ``LEVEL_MODE.resolved.sdc``                 resolved constraints of each mode
AFE pin order     ``afe_pin_order.csv``                       electrode, bit, x in um and layer
Read-back         ``readback.rpt``                            hand-off timing against sign-off
================  ==========================================  ===========================================

Each Liberty model is written in a session with one mode and one corner
loaded, from the mode's SDC without its ``set_driving_cell``, which would
otherwise count the port driver into every arc. The wire capacitance of
the kit's nominal extraction is scaled by 1.12 at slow and 0.88 at fast,
as sign-off scales it, and the SPEF files carry the scale in their
``*C_UNIT`` line.

The top is laid out and signed off on the partition's func_a models in
every mode. Through them its timing is within 0.083 ns of flat timing at
every group of partition pins, in func_a at slow (run 12's layout in a
working build, ``make boundary-slack``), except ``scan_in``, whose setup
the models read 1.225 ns optimistic; only the shift uses that pin, and
sign-off times scan_shift flat. With nominal wires the models had been up
to 0.18 ns optimistic (run record 09).

6.2 Resolved constraints
------------------------

The source SDCs in ``constraints/`` source an installed sign-off helper,
``/opt/signoff/sdc.tcl``, which places each port budget against the mean
clock arrival at the port registers. The helper is not part of the
hand-off. The resolved SDC of each mode and level is written with
``write_sdc`` from a timing session on the final netlist and the SPEF of
every corner, which reads the source SDC as the layout does. In it every
budget is a number against its clock and a reference register clock pin,
and no file is sourced. The reference pin is the register nearest the mean
clock arrival over the slow, typical and fast corners. Sign-off picks the
pin of each corner on its own, so the port paths of one corner can differ
from sign-off's by a few tens of picoseconds (section 6.3). The resolved
SDCs are the constraints to use with the hand-off views; the source SDCs
are the project's.

6.3 Read-back against sign-off
------------------------------

``make handoff`` reads the hand-off back in a fresh timing session per
level, mode and corner that loads only the hand-off netlist, the corner's
SPEF, the resolved SDC and the kit's Liberty of the corner. The top's
session reads the partition's func_a models in every mode, as sign-off
does. The worst slacks are given in the following table as read-back /
sign-off (run 12). Each must lie within sign-off's record tolerance, 2% of
the mode's shortest clock period (0.150 ns in func_a and func_b, 0.800 ns
in scan_shift), and all 36 do.

=========  ==========  ======  ==========================  ========================
Level      Mode        Corner  Setup, ns                   Hold, ns
=========  ==========  ======  ==========================  ========================
prx_part   func_a      slow    1.055 / 1.129 (-74 ps)      0.141 / 0.128 (+13 ps)
prx_part   func_a      typ     2.268 / 2.273 (-6 ps)       0.168 / 0.160 (+8 ps)
prx_part   func_a      fast    2.656 / 2.658 (-2 ps)       0.085 / 0.081 (+4 ps)
prx_part   func_b      slow    1.661 / 1.666 (-5 ps)       0.141 / 0.128 (+13 ps)
prx_part   func_b      typ     2.559 / 2.561 (-1 ps)       0.168 / 0.160 (+8 ps)
prx_part   func_b      fast    3.037 / 3.035 (+1 ps)       0.085 / 0.081 (+4 ps)
prx_part   scan_shift  slow    28.203 / 28.312 (-109 ps)   0.141 / 0.128 (+13 ps)
prx_part   scan_shift  typ     28.875 / 28.945 (-70 ps)    0.156 / 0.154 (+2 ps)
prx_part   scan_shift  fast    29.245 / 29.290 (-44 ps)    0.060 / 0.060 (0 ps)
prx_top    func_a      slow    0.845 / 0.853 (-8 ps)       0.232 / 0.222 (+10 ps)
prx_top    func_a      typ     1.921 / 1.925 (-5 ps)       0.124 / 0.121 (+3 ps)
prx_top    func_a      fast    2.509 / 2.512 (-2 ps)       0.052 / 0.050 (+1 ps)
prx_top    func_b      slow    1.168 / 1.200 (-32 ps)      0.232 / 0.222 (+10 ps)
prx_top    func_b      typ     3.347 / 3.369 (-22 ps)      0.124 / 0.121 (+3 ps)
prx_top    func_b      fast    3.522 / 3.522 (+1 ps)       0.052 / 0.050 (+1 ps)
prx_top    scan_shift  slow    13.596 / 13.634 (-38 ps)    0.232 / 0.222 (+10 ps)
prx_top    scan_shift  typ     15.980 / 16.000 (-20 ps)    0.124 / 0.121 (+3 ps)
prx_top    scan_shift  fast    17.328 / 17.339 (-11 ps)    0.051 / 0.050 (+1 ps)
=========  ==========  ======  ==========================  ========================

The hand-off SPEFs come from the layout tool's extraction, and sign-off
extracts the same layout again with its own. The two differ by about 1%
in wire capacitance and in how resistance is spread along a net, which
gives most of the difference on the partition's register paths (up to
74 ps in func_a at slow, where the constraints play no part). The
resolved SDC places every budget against one reference pin for all
corners, while sign-off picks the pin of each corner, which moves the
port paths by a few tens of picoseconds. Before run 11 the hand-off SPEFs
carried a tenth of the technology's via resistance, from the kit's
placement settings, and read 34 ps optimistic on the partition's hold at
slow; they are now extracted with the technology LEF's.

6.4 Model against flat timing at the ports
------------------------------------------

``make check-port-model`` times a one-instance wrapper of the block's
Liberty model and the flat block (top and partition netlists) under the
same mode SDC and hand-off SPEFs, and compares the slack at each group of
ports. Paths that start at an asynchronous reset port (``core_rst_n`` and
``presetn``) are left out on both sides. Flat timing holds them to the
SDC's bound, the reset check of section 4 times the gate from
``core_rst_n``, and the model's arcs from these ports are not a clocked
budget. The differences, model less flat in picoseconds, are given in the
following table (run 12). A positive figure means the model is
optimistic. For ``core_clk_out`` the figures are the delay of its rising
edge from the clock port.

==========================  ======  =================  =================  =================  =================
Interface                   Side    func_a slow        func_a fast        func_b slow        func_b fast
==========================  ======  =================  =================  =================  =================
``afe_data`` (input)        setup   -25                -8                 -30                -10
``afe_data`` (input)        hold    -926               -450               -930               -451
``afe_convert`` (output)    setup   -1003              -521               -5772              -2487
``afe_convert`` (output)    hold    -4                 -2                 -8                 -1
stream outputs              setup   -1004 to -1000     -521 to -520       -6373 to -1000     -2712 to -519
stream outputs              hold    -3                 -2 to -1           -7 to -6           -2 to -1
``res_ready`` (input)       setup   -33                -13                -37                -14
``res_ready`` (input)       hold    -1023              -524               -1027              -525
APB inputs                  setup   -6 to +0           -4 to +0           -6 to +0           -4 to +0
APB inputs                  hold    -11 to +3          -3 to +2           -11 to +3          -3 to +2
APB outputs                 setup   +1 to +6           +1 to +3           +1 to +6           +1 to +3
APB outputs                 hold    +0 to +1           +0 to +1           +0 to +1           +0 to +1
``core_clk_out``            late    +0                 +1                 -1                 +1
``core_clk_out``            early   +2                 +2                 +2                 +1
==========================  ======  =================  =================  =================  =================

The check passes an interface whose model is no more optimistic than the
model's table interpolation error or sign-off's record tolerance of 2% of
the mode's shortest period (0.150 ns), whichever is larger, and all pass.
The APB outputs are up to 6 ps optimistic at slow with equal port slews.
On the core interfaces the model's late clock to the port registers is
0.93 to 1.03 ns longer at slow (0.45 to 0.53 ns at fast) than flat timing
gives, so the model is pessimistic on output setup and input hold by that
much. Its cause inside the model writer was not found. In func_b the
setup figures of ``afe_convert`` and ``res_valid`` compare different
paths. There the flat session's worst path to either port is the one from
``core_rst_n`` through the port gate (arrival 1.19 and 0.86 ns at slow),
while the model's is the one from ``clk_b``. The model carries no OCV
derate of its own; the derates of chip timing apply to its delay arcs
but not to its setup and hold arcs.

7 Limitations and open items
============================

The sign-off of run 12 and both release runs pass at both levels in every
mode and corner, with DRC and LVS clean. The open item of
``signoff/pending``, the netlist timing checks that this release closes and
the thinnest margins are listed in the following table.

==============================  =================================  ======================  ==========================
Item                            Figure                             Limit                   Run
==============================  =================================  ======================  ==========================
Placed size (open)              98,282 cells, +26%                 about 78,000 cells      run 12, sign-off
Netlist timing checks           0 at slow, 0 at fast               only listed stages      run 12, switch simulation
Mux phase                       3.755 ns (high, slow)              at least 3.75 ns        run 12, switch simulation
Insertion delay                 4.775 ns (func_b, slow)            at most 5.1 ns          run 12, clock tree
Clock-path transition           0.230 ns (slow)                    at most 0.25 ns         run 12, clock slew
Reset to ``afe_convert`` low    1.049 ns (slow)                    at most 5 ns            run 12, reset check
Partition hold                  +0.060 ns (scan_shift, fast)       at least 0              run 12, sign-off
Top hold                        +0.050 ns (scan_shift, fast)       at least 0              run 12, sign-off
==============================  =================================  ======================  ==========================

At synthesis the block holds 75,078 cells (sign-off's ``synth_cells`` in
run 12), and placement adds scan, the clock trees, hold and slew buffers,
tie cells and antenna diodes (specification 1.3).

The clock-switch simulation of the routed netlists passes its judged timing
checks at slow and at fast in run 12. Every violation that it reports (270
at slow, 35 at fast) comes before 50 ns, while the flops leave X at
power-up, and none remains beyond the listed first stages. The violations
of run 11, setup checks within 10 ns of a ``core_rst_n`` assertion (96 at
slow, 42 at fast), are removed by the reset order of specification 6.1,
which clears core and the partitions only once the clock mux has stopped
core. ``presetn`` is still asserted at any phase of pclk, so the same class
can occur among the APB registers. The switch simulation asserts it three
times at each corner and sees no violation there (specification 10.1).
