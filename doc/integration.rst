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
133.12 MHz, or at 147.456 MHz in the faster speed grade), ``func_b``
(96 MHz) and ``scan_shift``. This is release 2.0, one new layout of each
level signed off at both grades (section 8). Run 21 is ``make signoff`` on
a fresh clone of commit 25e3798 with an empty build folder. Figures that
name an earlier run are those of an earlier release and are given where
no newer figure exists.

1.1 Outlines
------------

The outlines are read from the final DEF and the LEF of each level (run 15)
and are listed in the following table. Both have their origin at the lower
left corner, and neither LEF has an ``ORIGIN`` offset.

=========  ======================  ============  ===============================
Level      Size, um                Area, um2     Origin in the top, um
=========  ======================  ============  ===============================
prx_top    4,382.40 x 1,470.42     6,443,969     \-
prx_part   1,056.00 x 1,099.98     1,161,579     (20.16 + 1,095.36p, 20.16)
=========  ======================  ============  ===============================

Partition p (0 to 3) is placed unmirrored, with 39.36 um channels between
neighbours. The logic and SRAMs of the top stand in the strip above the
partitions.

1.2 Pins
--------

Every signal pin is a 0.20 by 0.80 um rectangle on Metal4 that touches the
outline. No pin lies on the east or west edge. The pins of each edge are
given in the following table, with x the pin centre (run 15).

=========  ======  =====  ===================================  =========  ======================
Level      Edge    Pins   Ports                                Pitch, um  x, um
=========  ======  =====  ===================================  =========  ======================
prx_top    south   1,549  ``afe_data``, ``afe_convert``        2.40       73.92 to 4,308.00
prx_top    north   143    all others                           2.88       1,985.28 to 2,394.24
prx_part   south   396    ``afe_data``                         2.40       53.76 to 1,001.76
prx_part   north   103    all others                           2.88       747.84 to 1,041.60
=========  ======  =====  ===================================  =========  ======================

The AFE pins stand in groups under each partition and in each channel, in
electrode order from west to east (interface 1.1). The position and layer
of every bit are in ``runs/afe_pin_order.csv``, which is written from the
final DEF. ``afe_convert`` is at x = 2,206.56 um.

Signals are routed on Metal1 to Metal5. The LEF of the top obstructs
Metal1 to Metal5 and TopMetal1 over the whole outline, apart from its
pins. The LEF of the partition obstructs Metal1 to Metal5 and leaves
TopMetal1 to its supply pins. TopMetal2 is left to the chip. Neither LEF
obstructs it, and neither GDS holds a TopMetal2 shape (run 15, layout
figures). The chip may route signals and its own straps over the block on
TopMetal2.

2 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the
vertical TopMetal1 straps of the grid, 2.20 um wide at a pitch of 78.24 um,
with VDD and VSS alternating 39.12 um apart. They are listed in the
following table from the LEF of each level (run 15), with k counting from
0.

=========  =====  ======  ==================  =====================================
Level      Net    Straps  Centre x, um        Pin extent y, um
=========  =====  ======  ==================  =====================================
prx_top    VDD    56      75.28 + 78.24k      0 to 16.88 and 1,123.42 to 1,470.42
prx_top    VSS    56      36.16 + 78.24k      0 to 16.88 and 1,123.42 to 1,470.42
prx_part   VDD    13      55.12 + 78.24k      0 to 1,099.98
prx_part   VSS    14      16.00 + 78.24k      0 to 1,099.98
=========  =====  ======  ==================  =====================================

Four VDD straps of the top stand outside the partitions, three in the
channels (x = 1,092.40, 2,187.76 and 3,283.12 um) and one east of
partition 3 (x = 4,378.48 um), and are pins over their whole height. The
other straps of the top continue the partitions' straps at the same x.
Over each partition the top joins the two with TopMetal1 bridges, which
are in the DEF but are not pins in the LEF.

Horizontal TopMetal2 straps of the chip must cross the block both in the
strip (y = 1,123.42 to 1,470.42 um) and in the band along the south edge
(y = 0 to 16.88 um), with a via on every VDD and VSS strap that they cross.
The sign-off figures below hold every pin shape at the rail, which feeds
each partition's straps from both ends. A block fed from the strip alone
draws the partitions' current through the whole height of TopMetal1, which
those figures do not cover.

The static IR-drop limit is 2.5% per rail for the block, shared as 1.0% in
a partition and 1.5% in the top. The figures of run 15's sign-off at 1.2 V
are given in the following table. The figure of the top counts the
partitions' current as well. On the workload run at the typical corner the
block draws 106.3 mW, of which each partition draws 23.69 mW.

=========  ======  ===================  ===================
Level      Limit   VDD                  VSS
=========  ======  ===================  ===================
prx_part   1.0%    0.083% (0.99 mV)     0.071% (0.85 mV)
prx_top    1.5%    0.086% (1.04 mV)     0.104% (1.25 mV)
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
                                                       (6.781 ns)  (6.781 ns)
``clk_b``         port                                 10.416 ns   10.416 ns   held at 0
``pclk``          port                                 40 ns       40 ns       \-
``scan_clk``      port                                 \-          \-          40 ns
``core``          ``u_clock_entry.u_mux.u_merge/Y``    clk_a       clk_b       \-
``scan_pclk``     ``u_clock_entry.u_apb_merge/Y``      \-          \-          scan_clk
``core_clk_out``  port                                 core        core        scan_clk
================  ===================================  ==========  ==========  ============

``core``, ``scan_pclk`` and ``core_clk_out`` are generated clocks with a
combinational source and take the clock named in each column. The figures
in parentheses are those of the 147.456 MHz grade, which changes nothing
else. In
``scan_shift`` the test muxes put ``scan_clk`` on every tree, and
``scan_pclk`` is its branch to the APB registers.

``line_sync`` is not a clock. It is synchronized into core, so the chip may
drive it from any clock, with the high and low times of interface 1.

3.2 Mux and tree
----------------

The mux hands over only on falling edges of both clocks, so ``clk_a`` and
``clk_b`` must both run during a core reset and its release and during a
protocol switch, over the spans given in specification 5.3. At other times
the clock that is not selected may stop. The mux must never pass a phase
shorter than half a ``clk_a`` period less 6 ps (``set_min_pulse_width`` on
its output): 3.75 ns at 133.12 MHz and 3.385 ns at 147.456 MHz. The switch
simulation drives ``clk_a`` with exact half periods (3.390 and 3.391 ns at
the faster grade) and measures the shortest phases given in the following
table (runs 27 and 29). At 133.12 MHz 5 ps are left for any duty-cycle error of
``clk_a`` at the port, and 5 ps at 147.456 MHz.

=======  ======================  ======================
Corner   133.12 MHz, high / low  147.456 MHz, high / low
=======  ======================  ======================
slow     3.757 / 3.755 ns        3.391 / 3.390 ns
typ      3.756 / 3.756 ns        3.390 / 3.391 ns
fast     3.756 / 3.756 ns        3.390 / 3.391 ns
=======  ======================  ======================

The insertion delay from ``clk_a`` or ``clk_b`` to every core register and
SRAM is at most 5.1 ns, and at slow every one lies between 4.3 and 5.1 ns,
to balance with the touch processor. Run 27 measures 4.376 to 4.820 ns in
func_a and 4.394 to 4.838 ns in func_b at slow (mean 4.689 and 4.707 ns),
with 0.444 ns of skew across the block and 0.294 ns inside a partition, at
both grades. In the top, each of the 34 register-bank clock gates
(specification 5.5) heads a branch of the tree, which is balanced against
the other registers of its unit. The mux
synchronizers and the APB registers are ahead of the core trunk and have
a shorter latency.

No pin of a clock network may see a transition slower than 0.25 ns, and
the clock ports count as such pins. The chip must deliver ``clk_a``,
``clk_b``, ``pclk`` and ``scan_clk`` within that limit. With a
``sg13g2_buf_4`` driving each clock port, as the SDCs assume, the worst
clock-path transition is 0.178 ns at slow, 0.140 ns at typical and
0.116 ns at fast (runs 27 and 29, ``make check-clock-slew``).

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
SDCs. The specified minimum is the phase measured on release 1.1 (run 12's
layout) less 10 ps, rounded down to 10 ps, and it stands for release 1.2.
``make check-switch-netlist`` fails when a phase at the port is shorter
than the minimum. It runs at slow and fast, and at typical with
``SWITCH_CORNERS=typ``. The phases of release 1.2 are given in the
following table with the minimum: slow and fast from run 15, typical from
a run with ``SWITCH_CORNERS=typ`` on run 15's layout.

======  =================  ================  =================  ================
Corner  Measured high, ns  Measured low, ns  Minimum high, ns   Minimum low, ns
======  =================  ================  =================  ================
slow    3.899              3.613             3.89               3.60
typ     3.846              3.666             3.83               3.65
fast    3.813              3.699             3.80               3.68
======  =================  ================  =================  ================

The figures cover every phase of the run, on either input clock and across
each switch. The low phase is the shorter one at every corner, 0.143 ns
under the half period of ``clk_a`` at slow. The high phase at slow lies
9 ps above its minimum.

Releases 2.2 and 2.3 give the phases in the following table (runs 27 and
29), with the minima of each grade that ``make check-switch-netlist``
judges.

======  ==============================  ==============================
Corner  133.12 MHz, high / low (min)    147.456 MHz, high / low (min)
======  ==============================  ==============================
slow    3.909 / 3.603 (3.89 / 3.60) ns  3.543 / 3.238 (3.52 / 3.23) ns
typ     3.853 / 3.659 (3.83 / 3.65) ns  3.487 / 3.294 (3.47 / 3.28) ns
fast    3.816 / 3.696 (3.80 / 3.68) ns  3.450 / 3.331 (3.43 / 3.32) ns
======  ==============================  ==============================

At 147.456 MHz the minima are derived by the same rule from the phases of
the release 2.0 layout at that grade, measured by the switch simulation
in the working build of run 20, and ``make check-switch-netlist`` judges
each grade against its own. They are given in the following table.

======  =================  ================  =================  ================
Corner  Measured high, ns  Measured low, ns  Minimum high, ns   Minimum low, ns
======  =================  ================  =================  ================
slow    3.539              3.242             3.52               3.23
typ     3.482              3.299             3.47               3.28
fast    3.448              3.333             3.43               3.32
======  =================  ================  =================  ================

The margins are thin at both grades. Each delay cell of the trunk between
the mux and the port falls about 30 ps slower than it rises at slow, so
one trunk cell more shortens the low phase by that much. A layout with
seven trunk cells gave 3.587 ns low at slow at 133.12 MHz, under its
minimum, which is why the trunk takes no cell beyond its latency target
(specification 5.4).

The Liberty models give the arcs for timing the receiver and the AFE.
Since release 1.1 they also carry the combinational arc from
``core_rst_n`` to ``res_valid`` and ``afe_convert`` through the port gate
(section 4). The arcs of the func_a models are given in the following
table (run 15). Every range spans the tables' transitions and both edges,
and the output arcs are taken at the tables' smallest load. In func_b the
same arcs, from ``clk_b``, lie within 0.03 ns of these, and the arc from
``core_rst_n`` is the same.

================================================  =============  ================  ================
Arc, from ``clk_a`` unless named                  Type           Slow, ns          Fast, ns
================================================  =============  ================  ================
``core_clk_out``                                  combinational  1.86 to 2.35      0.77 to 0.99
``res_data``, ``res_valid``, ``res_last``         output         5.01 to 7.48      2.09 to 3.16
``afe_convert``                                   output         5.52 to 6.98      2.23 to 2.98
``res_ready``                                     setup          -1.50 to -0.48    -0.71 to -0.12
``res_ready``                                     hold           3.62 to 4.64      1.51 to 2.10
``afe_data``                                      setup          -3.36 to -1.79    -1.48 to -0.74
``afe_data``                                      hold           3.86 to 5.44      1.83 to 2.59
``core_rst_n`` to ``res_valid``, ``afe_convert``  combinational  0.52 to 1.29      0.20 to 0.63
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
``pready`` low. The SDCs bound each reset port by one ``clk_a`` period of
the grade (7.512 or 6.781 ns) without clock latency and check no hold on
it, and a reset may change at any phase. In test mode the synchronizers
are bypassed, and both resets must stay high while the chains shift.

From release 2.0 an APB transfer may start at any time after ``presetn``
is released. A setup phase taken by the first rising ``pclk`` edge after
the release meets ``PREADY`` low from the synchronizer, waits one cycle
and then completes by the field rules (interface 3). The synchronizer's
first stage sees ``pclk`` behind the clock tree, so a release shortly
after a rising edge at the port is still taken by that edge. A setup
phase on the next edge then meets ``PREADY`` high and completes without a
wait state, by the same rules. On the release 2.0 layout the first
stage's recovery and removal limits put that point between 0.51 and
0.54 ns after the edge at slow and between 0.23 and 0.25 ns at fast. In
release 1.3 and earlier such a write was stored without the field rules'
refusal, so a master there must leave reset with ``presetn`` (design
review DR-18).

Within 5 ns of the fall of ``core_rst_n``, ``res_valid`` and
``afe_convert`` are low (specification 6.2), held low by the port through
a gate ahead of the output buffers. ``make check-reset`` times the fall of
each output from the fall of ``core_rst_n`` through that gate in flat
timing. It leaves out the flops' clear arcs, because the core clear comes
only after the stop, long after the gate. Run 15 gives 0.612 ns for
``res_valid`` and 0.644 ns for ``afe_convert`` at slow (0.231 and 0.254 ns
at fast). The Liberty models carry the arc from ``core_rst_n`` to both
outputs, so chip timing can check it against the port's own bound.

4.1 First transfer after presetn
--------------------------------

``tests/apb_reset`` simulates the first transfer after ``presetn`` on the
RTL, on the final netlists without delays and on the final netlists with
the extracted delays of the slow and the fast corner. The netlist runs hold
``test_mode`` and ``scan_en`` low. The runs with delays take the SDF of the
switch simulation, with the checks of the synchronizer first stages cut,
and judge the timing checks from 50 ns as it does (specification 10.1).
The make targets are listed in the following table.

=============================  =============================================
Target                         Run
=============================  =============================================
``check-apb-reset-rtl``        RTL
``check-apb-reset-netlist``    final netlists without delays
``check-apb-reset-slow``       final netlists with the slow SDF, late values
``check-apb-reset-fast``       final netlists with the fast SDF, early values
=============================  =============================================

All four are prerequisites of ``make check-sim`` and so of ``make
signoff``. They take the netlists, layout databases and SDF through
``SIM_PART_NETLIST``, ``SIM_TOP_NETLIST``, ``SIM_PART_DB``,
``SIM_TOP_DB`` and ``SIM_CHECKS_DIR``, which ``PART_DIR`` and ``TOP_DIR``
set for a whole layout, so another layout is run by setting them.
``check-apb-reset-typ`` runs the typical corner on request, and
``APB_RESET_CORNERS`` names the corners of ``check-apb-reset`` and
``check-sim``. One run serves both grades, since neither ``pclk`` nor its
paths change with the grade.

Each first transfer follows its own ``presetn`` pulse. ``presetn`` falls
23 ns after a rising ``pclk`` edge, is held low for five cycles and rises
at one of the release phases below, counted from the rising edge at the
port. ``presetn`` is asserted asynchronously, its release is synchronized
and the SDCs check no hold on it, so it may rise at any phase. A transfer
may start only after the release, and its setup phase must reach the port
within the 20 ns input budget of the edge that takes it (interface 1). The
master drives the setup phase 1 ns after the release, so a release up to
19 ns after the edge is followed by a setup phase on the first edge after
it. A later release leaves no time for that edge, and its setup phase is
driven 1 ns after the next edge and taken by the second. These later
phases cover a release close before the rising edge.

The release phases are listed in the following table with the wait states
of each run. For the runs with delays the table also gives where the
release reaches the first synchronizer stage, in ns before or after the
clock edge at that stage.

=================  ======  =======  ============  =====  ============  =====
Release, ns after  Setup   RTL and  Slow, first   Slow   Fast, first   Fast
the rising edge    edge    netlist  stage         waits  stage         waits
=================  ======  =======  ============  =====  ============  =====
0.1                first   1        0.619 before  0      0.215 before  0
0.4                first   1        0.319 before  0      0.085 after   1
0.7                first   1        0.019 before  0      0.385 after   1
0.8                first   1        0.081 after   1      0.485 after   1
2, 5, 10, 15, 19   first   1        1.281 after   1      1.685 after   1
                                    or more              or more
25, 32             second  0        8.719 before  0      8.315 before  0
                                    or more              or more
39.5               second  0        1.219 before  0      0.815 before  0
39.9               second  0        0.819 before  0      0.415 before  0
=================  ======  =======  ============  =====  ============  =====

One wait state is due where the setup edge takes the release into the
first stage, and none where an earlier edge did. The bench reads that
stage half a cycle before the setup edge, so that the count it expects
follows the layout. The cell model takes a release on any clock edge that
it precedes at the pins, which puts the point 0.72 ns after the edge at
slow and 0.31 ns at fast in the simulation. The release at 0.7 ns at slow
thus reaches the first stage 19 ps ahead of its clock edge and is taken
by it, where the Liberty's removal limit of -0.175 ns leaves it to the
next edge and no check fires. Both outcomes complete by the field rules.

Between 0.51 and 0.54 ns after the edge at slow, and between 0.23 and
0.25 ns at fast, the release also meets the recovery check of the
synchronizer's second stage. Its data input is low then, so it cannot go
metastable, but the judgement accepts violations only at first stages. A
run at 0.52 ns at slow (``run_apb_reset.sh --phase 0.52``) fails with 118
recovery violations at ``u_reset.u_apb_sync.stage2``, one for each first
transfer, so the phases keep clear of both windows.

Every writable register is written, refused where the field rules allow
it and read at each phase, as given in the following table. The writes
to every register but ``FRAME`` set its unused bits, which must read 0.

========================  ===========================  ==========================  ==============
Register                  Accepted write, read back    Refused write               First read
========================  ===========================  ==========================  ==============
``FRAME``                 0x0010_0820                  0x00FF_0404 (4 samples)     0x00FF_0408
``CONFIG``                0x5A00_BBDF, 0x0000_B3D1     none                        0x0000_4420
``IRQ_ENABLE``            0xFFFF_FFFF, 0x0000_0003     none                        0
``IRQ_STATUS``            0xFFFF_FFFF (W1C), 0         none                        0
``NCO_A[i]``              0xA56B_2C40 + i,             none                        0
                          0x006B_2C40 + i
``NCO_B[i]``              0x5A93_D1B0 + i,             none                        0
                          0x0093_D1B0 + i
``DELAY_A[t]``            0xFFFF_FF00 + 8t + 3,        0xFFFF_FF00 (delay 0)       8t
                          8t + 3
``DELAY_B[t]``            0xFFFF_FF00 + 8t + 5,        0xFFFF_FF00 (delay 0)       8t
                          8t + 5
``CTRL``                  ``STOP``, 0                  0x0000_0003 (two commands)  0
========================  ===========================  ==========================  ==============

Each phase thus holds 118 first transfers over the 43 registers, 32 of
them refused. Every first transfer must end with ``PSLVERR`` as the field
rules give and with the wait states above. An accepted write must read
back and leave ``REFUSED`` clear. A refused write must leave the register
unchanged and set ``REFUSED``, ``irq`` must follow its enable, and a W1C
must clear it. A first read must return the reset value. The accepted
``STOP`` must show ``CMD_BUSY`` until idle core has acknowledged it, and
the refused pair must show none. ``PREADY`` must be low while ``presetn``
is low, and no edge before the setup edge may see ``PSEL``.

The runs on commit c787dc0 with ``PART_DIR`` and ``TOP_DIR`` set to run
21's build and ``NUM_THREADS=1`` give the figures in the following table.
The times include writing each corner's SDF. ``make -k check-sim
SIM_JOBS=3`` with the same settings passed every run, these four among
them, in 18 minutes (run 21 took 17 at four jobs).

=================================  =========  ===========  ==========================  ======  ========
Command                            Transfers  Waits 0 / 1  Timing checks after 50 ns   Result  Time, s
=================================  =========  ===========  ==========================  ======  ========
``make check-apb-reset-rtl``       1534       472 / 1062   not judged                  pass    1.5
``make check-apb-reset-netlist``   1534       472 / 1062   not judged                  pass    6.3
``make check-apb-reset-slow``      1534       826 / 708    0 (162 before 50 ns)        pass    20.7
``make check-apb-reset-fast``      1534       590 / 944    0 (127 before 50 ns)        pass    23.0
=================================  =========  ===========  ==========================  ======  ========

The case ``tests/cases/apb_first_transfer`` runs the RTL alone. It passes
the fixed RTL and needs four faulty forms to fail. Release 1.3's port with
ECO 1 (``released.patch``) and control mutant 107 fail on each of the 32
refused writes at the 9 phases whose setup edge meets ``PREADY`` low and
at none of the 4 later phases, while the refused write away from the reset
passes. A setup phase one edge late is reported on all 1534 transfers, so
a master that leaves reset with ``presetn`` never met DR-18. A ``presetn``
synchronizer of one stage fails on the wait states of the 1062 transfers
at the 9 early phases, and a ``PREADY`` held low times out.

The following stays out of the test.

- The typical corner, and ``clk_a`` at the 147.456 MHz grade's period.
  ``clk_a`` runs at 7.512 ns.
- Release phases other than the 13 listed, a release at the same instant
  as an edge, and the two windows of the second stage.
- A setup phase on the first edge after a release later than 19 ns, which
  the input budget does not allow.
- ``presetn`` asserted at any phase other than 23 ns after a rising edge,
  and pulses other than five cycles, so the class of specification 10.1
  at an assertion stays open.
- The refusals that need a START in flight (``CONFIG``, ``NCO_A``,
  ``NCO_B``, and ``FRAME`` and the delays beyond their own value rules)
  and a command while ``CMD_BUSY``. The ``presetn`` pulse clears the
  request, and a running core drops its acknowledge well within the
  pulse, so none of them can meet a first transfer here.
- A command while ``CORE_RESET``, since core stays out of reset
  throughout.
- The registers that are not writable (``STATUS``, ``OVERRUN_COUNT``,
  ``LINE_PERIOD``, ``TAP_DELAY``), addresses outside the map and the absent
  ``DELAY_A[0]`` and ``DELAY_B[0]``.
- ``test_mode`` and ``scan_en`` high.
- Release 1.3's netlists, which saw only the earlier test of ``FRAME`` at
  one phase without delays (run 19's netlists, 4 errors).

5 Test
======

Every flop except the clock-mux synchronizers, enables and stopped flags,
the reset synchronizers and the spare registers is a scan flop, ``REFUSED``
and its enable included from release 2.0. Eight chains run from
``scan_in[k]`` through a segment of the top and then through partitions 0,
1, 2 and 3 to ``scan_out[k]``. A chain takes 349 or 350 shift cycles in a
partition and 1,733 to 1,738 through the block, as the scan simulations of
run 21 counted them.

A chain passes a lockup latch wherever it changes clock tree and where
it enters a partition, 40 latches in the top (run 15). No chain ends on
the first stage of a synchronizer. The clock gates, the top's 33 bank
gates among them, take ``test_mode`` on their test enable, and
``scan_en`` reaches every scan enable pin through buffers alone. Each
``scan_out[k]`` leaves through an AND with ``test_mode`` and a port
buffer, so it is 0 in the functional modes. The 15 lockup latches whose
hop joins a pclk tree and a core tree are each followed by an AND with
``test_mode``, so that outside test no scan data pin follows the other
clock.

The chains shift on ``scan_clk`` (40 ns) with ``test_mode``, ``scan_en``,
``core_rst_n`` and ``presetn`` at 1, and with ``clk_a`` and ``clk_b`` held
low. This stops the mux-enable and reset synchronizers, the only flops
outside the chains. The ``scan_shift`` SDC budgets ``scan_in`` and
``scan_out`` at 10 ns against the mean arrival of ``scan_clk`` at the
registers, and the tester must hold ``scan_in`` for 1.0 ns after that
arrival. In run 21 the shift simulation with typical-corner delays passes
through every chain at both levels. It is judged from 10 ns, while the tie
cells and clock inverters leave X before that (specification 10.1), and
it reports no timing-check violation at either level. In func_a and
func_b, ``test_mode`` and ``scan_en`` must be 0 and ``scan_in`` must be
held still. Capture, with ``test_mode``
at 1 and ``scan_en`` at 0, is not a constrained mode, and the hand-off
holds no test patterns.

6 Modes and views
=================

The source constraints of a mode are ``constraints/prx_top_MODE.sdc`` and
``constraints/prx_part_MODE.sdc`` at 133.12 MHz, and the same names with
``_a147`` at 147.456 MHz. They source the grade's file
(``prx_grade_a133.sdc`` or ``prx_grade_a147.sdc``, which sets the ``clk_a``
period and the values that follow from it), the level's common file and,
in the top's functional modes, ``prx_top_crossings.sdc``. func_a and func_b take core from ``clk_a`` and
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
SRAMs). LEVEL is ``prx_top`` or ``prx_part``, GRADE is ``a133``
(133.12 MHz) or ``a147`` (147.456 MHz), and MODE is any of the three modes.
One layout serves both grades, so the layout files and parasitics are
given once, and the timing models and constraints once for each grade.

================  ==========================================  ===========================================
View              Files                                       Contents
================  ==========================================  ===========================================
GDS               ``LEVEL.gds``                               cells, SRAMs and, in the top, partitions
LEF               ``LEVEL.lef``                               outline, pins and obstructions
Liberty           ``LEVEL_GRADE_MODE_CORNER.lib``             model of each grade, mode and corner
Netlist           ``LEVEL.v``                                 final Verilog netlist
SPEF              ``LEVEL_CORNER.spef``                       extracted parasitics, scaled for the corner
SDC               ``LEVEL_GRADE_MODE.resolved.sdc``           resolved constraints of each grade and mode
AFE pin order     ``afe_pin_order.csv``                       electrode, bit, x in um and layer
Read-back         ``readback.rpt``                            hand-off timing against sign-off
================  ==========================================  ===========================================

Each Liberty model is written in a session with one grade, one mode and
one corner loaded, from that grade's mode SDC without its
``set_driving_cell``, which would
otherwise count the port driver into every arc. The wire capacitance of
the kit's nominal extraction is scaled by 1.12 at slow and 0.88 at fast,
as sign-off scales it, and the SPEF files carry the scale in their
``*C_UNIT`` line.

The top is laid out and signed off on the partition's func_a models in
every mode. On release 1.2 its timing through them is within 0.079 ns of
flat timing at every group of partition pins, in func_a and func_b at
every corner that ``make boundary-slack`` runs (run 15's layout in a
working build), except ``scan_in``, whose setup the models read up to
1.269 ns optimistic. Only the shift uses that pin, and sign-off times
scan_shift flat. The largest other difference is at the AFE inputs: the
models read their setup 0.079 ns optimistic and their hold 0.076 ns
pessimistic at slow. Release 1.1 gave 0.083 ns and 1.225 ns (run 12).
With nominal wires the models had been up to 0.18 ns optimistic (run
record 09).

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
level, grade, mode and corner that loads only the hand-off netlist, the
corner's SPEF, the grade's resolved SDC and the kit's Liberty of the
corner. The top's session reads the partition's func_a models of the
layout's grade in every mode, as sign-off does. Each worst slack must lie
within sign-off's record tolerance of the same grade, 2% of the mode's
shortest clock period, and all 72 do in run 21. The largest difference
of each level, grade and mode, read-back less sign-off, is given in the
following table.

=========  =====  ==========  =====================  =====================  =========
Level      Grade  Mode        Setup, largest (ps)    Hold, largest (ps)     Tolerance
=========  =====  ==========  =====================  =====================  =========
prx_part   a133   func_a      -70 at slow            +11 at slow            0.150 ns
prx_part   a133   func_b      -6 at slow             +11 at slow            0.208 ns
prx_part   a133   scan_shift  -91 at slow            +11 at slow            0.800 ns
prx_part   a147   func_a      -70 at slow            +11 at slow            0.136 ns
prx_part   a147   func_b      -6 at slow             +11 at slow            0.208 ns
prx_part   a147   scan_shift  -91 at slow            +11 at slow            0.800 ns
prx_top    a133   func_a      -7 at slow             -16 at slow            0.150 ns
prx_top    a133   func_b      -37 at slow            -18 at slow            0.150 ns
prx_top    a133   scan_shift  -6 at slow             -4 at slow             0.800 ns
prx_top    a147   func_a      -49 at slow            -16 at slow            0.136 ns
prx_top    a147   func_b      -37 at slow            -18 at slow            0.136 ns
prx_top    a147   scan_shift  -6 at slow             -4 at slow             0.800 ns
=========  =====  ==========  =====================  =====================  =========

The hand-off SPEFs come from the layout tool's extraction, and sign-off
extracts the same layout again with its own. The two differ by about 1%
in wire capacitance and in how resistance is spread along a net, which
gives most of the difference on the partition's register paths (up to
70 ps in func_a at slow, where the constraints play no part). The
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
following table (run 15). A positive figure means the model is
optimistic. For ``core_clk_out`` the figures are the delay of its rising
edge from the clock port.

==========================  ======  =================  =================  =================  =================
Interface                   Side    func_a slow        func_a fast        func_b slow        func_b fast
==========================  ======  =================  =================  =================  =================
``afe_data`` (input)        setup   -23                -9                 -23                -9
``afe_data`` (input)        hold    -1327              -787               -1329              -788
``afe_convert`` (output)    setup   -946               -495               -946               -495
``afe_convert`` (output)    hold    -6                 -2                 -4                 -2
stream outputs              setup   -949 to -944       -497 to -494       -951 to -945       -499 to -495
stream outputs              hold    -4 to -3           -2                 -4 to -3           -2 to -1
``res_ready`` (input)       setup   -29                -11                -29                -11
``res_ready`` (input)       hold    -962               -500               -962               -500
APB inputs                  setup   -6 to +0           -4 to +0           -6 to +0           -4 to +0
APB inputs                  hold    -1 to +17          -2 to +5           -1 to +17          -2 to +5
APB outputs                 setup   +15 to +21         +5 to +7           +15 to +21         +5 to +7
APB outputs                 hold    +1 to +2           +0 to +1           +1 to +2           +0 to +1
``core_clk_out``            late    -14                -1                 -15                -2
``core_clk_out``            early   +1                 +1                 +1                 +1
==========================  ======  =================  =================  =================  =================

The check passes an interface whose model is no more optimistic than the
model's table interpolation error or sign-off's record tolerance of 2% of
the mode's shortest period (0.150 ns), whichever is larger, and all pass.
The APB interface is at most 21 ps optimistic, on the setup of the outputs
at slow. On the core interfaces the model is pessimistic on output setup
and input hold, by 0.94 to 0.96 ns at slow (0.49 to 0.50 ns at fast) and
by 1.33 ns at slow (0.79 ns at fast) on the hold of ``afe_data``. In
release 1.1 the common part was traced to the model's late clock to the
port registers, which is longer than flat timing gives. Its cause inside
the model writer, and the further 0.38 ns on ``afe_data``, were not found.
Note that through the model the hold of ``afe_data`` and ``res_ready``
reads negative under the SDC budgets (-0.863 and -0.012 ns in func_a at
slow), where flat timing meets it (+0.464 and +0.950 ns). The model
carries no OCV derate of its own; the derates of chip timing apply to its
delay arcs but not to its setup and hold arcs.

On release 2.0 (run 21) the check passes all 16 interfaces at both
grades, at most 4 ps optimistic, and the differences are the same at both,
since the period moves the flat and the model side alike. At 147.456 MHz
the tolerance follows the shorter period (0.136 ns). The pessimism has the
same shape as above: 0.96 ns on ``afe_convert`` setup and 1.32 ns on
``afe_data`` hold at slow in func_a, where the model reads the hold of
``afe_data`` and ``res_ready`` negative (-0.852 and -0.262 ns) and flat
timing meets it (+0.466 and +0.712 ns).

7 Limitations and open items
============================

The sign-off of run 29 passes for release 2.3's partition and top at both
grades in every mode and corner, with DRC and LVS clean (README). The open
item of ``signoff/pending`` and the thinnest margins are listed in the
following table.

==============================  =================================  =============================  ==========================
Item                            Figure                             Limit                          Run
==============================  =================================  =============================  ==========================
Placed size (open)              96,108 cells, 95,036 without       about 78,000, at most 86,000   run 26, cell census
                                spares
Mux phase, 133.12 MHz           3.755 ns (low, slow)               at least 3.75 ns, 5 ps kept    run 29, switch simulation
Mux phase, 147.456 MHz          3.390 ns (every corner)            at least 3.385 ns              run 29, switch simulation
``core_clk_out`` low phase      3.603 ns (slow, 133.12 MHz),       at least 3.60 / 3.23 ns        run 29, switch simulation
                                3.238 ns (slow, 147.456 MHz)
Insertion delay                 4.382 to 4.840 ns (slow)           4.3 to 5.1 ns                  run 29, clock tree
Clock-path transition           0.178 ns (slow)                    at most 0.25 ns                run 29, clock slew
Top setup, 147.456 MHz          +0.318 ns (func_a, slow, a scan    at least 0                     run 29, sign-off
                                path)
Flat setup, 147.456 MHz         +0.191 ns (func_b, slow, a         at least 0                     run 29, flat timing
                                ``scan_in`` port)
Partition hold                  +0.059 ns (fast)                   at least 0                     run 29, sign-off
Top hold                        +0.075 ns (fast)                   at least 0                     run 29, sign-off
==============================  =================================  =============================  ==========================

The block places 96,108 cells in releases 2.2 and 2.3 (4 x 19,854 in the
partitions and 16,692 in the top), 1,072 of them spare cells and their
ties, 23% over the plan's about 78,000 placed cells and over the release
limit of 86,000. At synthesis it holds 72,864 cells, and placement adds
scan, the clock trees, hold and slew buffers, tie cells and antenna diodes
(specification 1.3).

The clock-switch simulation of the routed netlists passes its judged
timing checks at slow, typical and fast at both grades in run 29. Every
violation that it reports comes before 50 ns, while the flops leave X at
power-up, and none remains beyond the listed first stages. ``presetn`` is
still asserted at any phase of pclk, so the same class can occur among
the APB registers. The switch simulation asserts it three times at each
corner and sees no violation there (specification 10.1).

8 Releases
==========

Release 2.0 is a new mask set of both levels. It keeps release 1.3's
outlines, pin sides, pin shapes and AFE pin order (``runs/afe_pin_order.csv``
is unchanged), supply straps, clocks, resets and modes, so that a chip's
floorplan takes it in place of release 1.3. Its partition holds the same
logic, synthesized and laid out again at 147.456 MHz. The chip signs off
with the models and resolved constraints of the grade it runs: ``a133`` for
``clk_a`` at 133.12 MHz, ``a147`` at 147.456 MHz (section 6.1). The port
budgets are the same at both grades.

``IRQ_STATUS.REFUSED`` and its enable are given by each release as follows.

============================  ==================================================
Release and layout            ``REFUSED`` and its enable
============================  ==================================================
1.2 and earlier               absent; bit 1 of both registers reads 0
1.3 base                      absent; bit 1 of both registers reads 0
1.3 with ECO 1                in spare cells of the top, added in metal only,
                              on no scan chain
2.0 and later, both grades    in the RTL, ordinary scan registers on a chain
                              of the APB branch
============================  ==================================================

Firmware that enables ``REFUSED`` must clear it with a W1C of bit 1, since
it stays set otherwise. From release 2.0 an APB master may also start a
transfer on the first pclk edge after ``presetn`` is released (section 4).

The lane output ``y`` (specification 2.4), from which every result word is
accumulated, is given by each release as follows.

============================  ==================================================
Release and layout            Lane output ``y``
============================  ==================================================
2.0 and earlier               ``sum / 2^20`` truncated, half an LSB above the
                              exact value on average in every channel
2.1 (ECO 2) to 2.3            ``sum / 2^20`` rounded to nearest with ties up,
                              in the partition by a metal-only edit of release
                              2.0's routed layout
============================  ==================================================

ECO 2 changes no port or register. A host that corrects release 2.0's
results for the truncation's offset must not apply that correction to
release 2.1.

Release 2.1 changes the partition only, in metal, on two of its spare
cells, so all four copies change together. The partition's pins, LEF,
outline, cells, their places and fill are release 2.0's, and its masks
that change are Metal1 to Metal4 and Via1 to Via3, on signal wires only.
Metal5, Via4, TopVia1, TopMetal1 and every supply shape are unchanged. The
top's DEF is release 2.0's byte for byte, and its GDS differs only inside
the partition cell (run 23). ``make eco2-handoff`` builds release 2.1's
hand-off set in ``build/handoff_eco2/`` with the names of section 6.1, each
partition file taken from the ECO layout, the top's timing models written
on the ECO partition's models and both levels read back against the ECO
sign-off runs. Release 2.0's set stays ``make handoff`` on commit 25e3798.

Release 2.2 (ECO 3) is a new mask set of the top around release 2.1's
partition, which is unchanged. The top keeps release 2.0's outline, pin
sides, pin shapes, AFE pin order (``runs/afe_pin_order_eco3.csv`` equals
``runs/afe_pin_order.csv``), supply straps, clocks, resets and modes, so
that a chip's floorplan takes it in place of release 2.1. No port or
register is added. Firmware sees three changes:

- After a core reset the status fields read 0 and protocol A until the
  first snapshot taken after the release has been copied, where release
  2.1 could show the state from before the reset for one or two reads.
- ``line_sync`` edges after the flush that ends a frame are ignored, so a
  line closed there no longer gives a short L.
- A ``TAP_DELAY`` read during a line-locked load returns the tap's delay
  from before or after the load.

Every core sink lies between 4.3 and 5.1 ns at slow (section 3.2), so the
chip needs no extra delay at the block's clock entry to balance with the
touch processor. ``make eco3-handoff`` builds release 2.2's hand-off set in
``build/handoff_eco3/`` with the names of section 6.1, the partition's
files taken from ECO 2's layout and the top's from ECO 3's, both levels
read back against release 2.2's sign-off runs. Release 2.1's set is built
by ``make eco2-handoff`` on commit 6e318db.

Release 2.3 (ECO 4) changes release 2.2's top in metal only, on one spare
cell. Every port, pin shape, the pin order (``runs/afe_pin_order_eco4.csv``
equals ``runs/afe_pin_order_eco3.csv``), the outline, the cells and their
places, the clock tree and the fill are release 2.2's, and the masks that
change are Metal1 to Metal4 and Via1 to Via3 of the top, on signal wires
only. The partition is release 2.1's. Firmware sees one change: a
``line_sync`` edge between a START and the frame's first period, or between
the flush before an in-frame SWITCH and the next segment's first period,
is ignored, where release 2.2 could close a line there and give a short L
or one in the old protocol's rate. ``make eco4-handoff`` builds release
2.3's hand-off set in ``build/handoff_eco4/``, the partition's files taken
from ECO 2's layout and the top's from ECO 4's. Release 2.2's set is built
by ``make eco3-handoff`` on commit 401300f.

Release 1.3's ECO 1 changed the top only, in metal. Every port, pin
shape, the pin order, the outline, the cells and their places and the fill
were the base's, and the masks that changed were Metal1 to Metal5 and Via1
to Via4 in the top, on signal wires only. Its hand-off set is built from
commit b760cc9 with ``make eco1-handoff``.
