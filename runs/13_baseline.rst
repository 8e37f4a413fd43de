.. ---------------------------------------------------------------------------
.. 13_baseline.rst  Cells, hold repair and power of release 1.1
.. ---------------------------------------------------------------------------

===============================
Run 13: baseline of release 1.1
===============================

Run 13 measures where the cells, the area and the workload power of
release 1.1 go, as the baseline of the area and power recovery release.
It changes no layout. Every figure is read from run 12's build, the clean
build of commit 2df9b6a: the final and stage DEFs, the final netlists and
the layout logs of both levels, and sign-off's results in
``build/signoff/prx_part`` and ``build/signoff/prx_top`` (``report.json``,
``power/instances.tsv``, ``power/clocks.log`` and ``activity/activity.tcl``).

Two report scripts give the figures. ``scripts/cell_census.py`` classes
every placed cell of a level by its instance-name prefix and master, and
follows each hold cell to the endpoints that needed it (``make census``,
written to ``build/checks/census``). ``scripts/power_groups.py`` sums
sign-off's instance power by group again, checks the sums against
sign-off's figures to 0.001 mW and breaks them down by register bank,
clock-tree part and SRAM port (``make power-groups``, written to
``build/checks/power_groups``). Both scripts fail on an input that they
cannot read or a cell that follows no rule, and ``tests/cases/cell_census``
and ``tests/cases/power_groups`` show them failing.

13a Cells and area by kind
==========================

The placed standard cells of each level, without fill cells, are given by
kind in the following table (cells, and area in um2). The block is four
partitions and the top. Neither level holds decap or tap cells. Logic
counts every synthesized gate and inverter, and registers every
synthesized flip-flop. The other kinds are, but for one tie cell of the
partition, put in by the layout.

==========  ===========  ==========  ===========  ==========  ============  ==========
Kind        Partition    um2         Top          um2         Block         um2
==========  ===========  ==========  ===========  ==========  ============  ==========
Logic       12,151       118,792     8,554        76,871      57,158        552,040
Registers   2,796        177,648     2,717        172,256     13,901        882,847
Repair      2,099        15,745      3,319        25,683      11,715        88,664
Hold        1,178        17,059      444          5,768       5,156         74,004
Tie         779          5,654       829          6,017       3,945         28,631
Clock tree  743          14,464      853          14,836      3,825         72,694
Ports       104          786         1,685        13,180      2,101         16,322
Antenna     0            0           426          2,319       426           2,319
Lockup      0            0           55           1,297       55            1,297
Placed      19,850       350,148     18,882       318,226     98,282        1,718,819
Plan        17,000                   10,000                   78,000
==========  ===========  ==========  ===========  ==========  ============  ==========

Logic and registers make up 71,059 cells of the block, 9% below the
plan's 78,000 placed cells. The other kinds add 27,223 cells and take the
block to 98,282, 26% over the plan. The largest group is the
``rebuffer`` cells kept from timing-driven global placement (7,463 cells,
53,953 um2, section 13b), followed by the hold cells, of which 3,880 in
the block serve the AFE capture registers of the partitions (section 13c).
In the partition, 391 of its 436 input port buffers were resized into
delay cells by hold repair and are counted as hold cells. The top's port
cells are mostly the 1,548 AFE buffers at its south edge. The partition
has 3 SRAMs (288,800 um2) and the top 5 (255,475 um2).

13b Repair buffers by rule
==========================

The layout tool numbers the cells that it adds in one series through a
session, whatever their prefix, so the numbers in the names give the
order of the steps within a stage, and the stage DEFs give the stage. The
repair cells of the final DEFs are given by the step that put them in, and
beside them what the layout log reports for that step, in the following
table.

==========================  ================================  ===============================================
Step                        Final DEF, partition / top        Log, partition / top
==========================  ================================  ===============================================
Timing-driven placement     rebuffer 1,379 / 1,947            area of buffers and sizes +13,151 um2 (+4.5%)
                                                              / +25,893 um2 (+10.6%)
Design repair, placement    fanout 117 / 111,                 slew 0 / 9, fanout 1 / 10, capacitance 2 / 51,
                            load_slew 36 / 79,                long wires 169 / 718 violations, 454 buffers
                            max_cap 6 / 1,                    in 383 nets / 1,290 in 813 nets
                            max_length 67 / 297
Setup repair, placement     rebuffer 66 / 22, remap 0 / 101,  115 / 45 buffers in, 245 / 692 out,
                            fanout 1 / 0, load_slew 11 / 0    0 / 109 cones of logic rebuilt
Design repair, clock        fanout 1 / 13, load_slew 9 / 30   violations not counted / 1 slew, 20 buffers
                                                              in 13 nets / 51 in 50 nets
Setup repair, clock         rebuffer 85 / 454,                124 / 491 buffers in, 438 / 925 out,
                            remap 151 / 97,                   104 / 76 cones rebuilt
                            fanout 9 / 14, load_slew 29 / 20
Design repair, routing      fanout 132 / 108,                 violations not counted / 4 fanout, 132 buffers
                            load_slew 0 / 26                  in 132 nets / 134 in 133 nets
==========================  ================================  ===============================================

Most repair cells go in before any repair step reports a violation. The
timing-driven global placement runs its last repair on the netlist rather
than as an estimate and keeps its buffers, and 1,379 of them remain in
the partition (9,772 um2) and 1,947 in the top (14,865 um2), mostly
``sg13g2_buf_1`` and ``sg13g2_inv_1``.
The design repair after placement is chiefly wire length (169 and 718
long wires), and its buffers are partly taken out again by the setup
repairs, which remove 683 buffers in the partition and 1,617 in the top
over both stages. The ``max_cap`` prefix is the capacitance rule and
``remap`` marks logic rebuilt by setup repair. Each log also reports
the tie cells of the partition (778 added, taking the place of 186
buffers) and the top's 825 tie cells.

13c Hold cells
==============

Each hold cell's output is followed through buffers, inverters and delay
cells to the pins it reaches, and the cell is counted under the class of
those pins, as given in the following table (cells, and distinct endpoint
pins in parentheses).

==================  ===============  ===============
Endpoint class      Partition        Top
==================  ===============  ===============
Scan data (SCD)     0                111 (98)
Functional D        992 (549)        65 (64)
SRAM input          183 (119)        207 (189)
Partition pin       0                0 (2)
Output port         0                25 (24)
Other               2 (2)            15 (52)
Several classes     1                21
All                 1,178            444
==================  ===============  ===============

In the partition, the 583 cells of the second clock-stage pass and the
387 input buffers made delay cells, 970 cells and 14,488 um2 (85% of its
hold area), sit before the D pins of ``u_capture``, which take the AFE
words from the top's ports. The scan shift needs none. In the top, the
111 cells on scan data pins were put in by the func_a repairs, since the
top's SDC keeps the chain hops' hold check in func_a for the shift's
sake. Its SRAM cells
sit mostly before the result memories' data and address pins, and the
output port cells before ``prdata`` and ``res_data``. The top's other
class is the inputs of gates.

Every hold repair runs in func_a with the slow and fast corners loaded
together and a margin of 0.10 ns, except in the top's placement, which
loads the slow corner alone. The logs do not name the corner that bound
a repair. After the partition's clock and routing stages and the top's
routing stage the fast corner's hold ends at the margin (0.100 ns) and
the slow corner's above it. The top's clock stage ends at -0.059 ns
(slow) and -0.048 ns (fast), since its repair left 25 endpoints whose
fix would have cost setup slack. The partition's second pass in the
clock stage gives the ``afe_data`` inputs 0.30 ns more hold margin. The
hold cells by step are given in the following table.

====================================  =====================================  ============================================
Step                                  Log                                    Final DEF
====================================  =====================================  ============================================
Partition, clock: func_a              526 endpoints, 168 buffers,            168 (152 SRAM, 13 D, 3 other) and 391 input
                                      414 resized                            buffers and 1 repair buffer made delay cells
Partition, clock: afe_data margin     396 endpoints, 584 buffers             584 (583 at ``u_capture`` D)
Partition, clock: scan_shift          no violation                           0
Partition, routing: func_a            8 endpoints in setup repair, 7         33 and 1 repair buffer made a delay cell
                                      buffers, then 29 endpoints, 26         (29 SRAM, 5 D)
                                      buffers
Top, placement: func_a at slow        13 endpoints in setup repair,          9 and 4 repair buffers made delay cells
                                      9 buffers                              (13 SRAM)
Top, clock: func_a                    3 endpoints in setup repair, 1         252 and 18 repair buffers made delay cells
                                      buffer, then 827 endpoints, 251        (75 SCD, 7 D, 166 SRAM, 1 port, 21 other
                                      buffers                                or several)
Top, clock: scan_shift                not repaired (no shift pass in the     0
                                      top's settings)
Top, routing: func_a                  15 endpoints, 7 buffers, then 123      155 and 6 repair buffers made delay cells
                                      endpoints, 148 buffers                 (36 SCD, 58 D, 28 SRAM, 24 port, 15 other
                                                                             or several)
====================================  =====================================  ============================================

The partition's clock-stage cells are split between its two func_a
passes at the log's count (168) in the order of the cells' numbers. The
391 input buffers were resized in the first pass, the only one that
resized cells.

13d Power by group and level
============================

Sign-off's workload power at the typical corner is given by group in the
following table (mW). The top's instance table holds each partition at
zero, and sign-off adds the partition's own 29.978 mW for each.

===============  ==========  ==========  ============
Group            Partition   Top         Block
===============  ==========  ==========  ============
SRAMs            17.778      1.586       72.698
Registers        6.010       11.224      35.262
Clock network    2.531       7.643       17.765
Combinational    3.660       0.554       15.194
Total            29.978      21.007      140.920
===============  ==========  ==========  ============

The top's standard cells draw 19.421 mW and its SRAMs 1.586 mW. Every
group sum of both levels matches sign-off's figure.

13e Top registers and clock network
===================================

A register counts as rarely loaded here when its Q toggles on fewer than
1% of its clock's rising edges. In the top, 2,085 of the 2,757 registers
and lockup latches are rarely loaded and draw 8.048 of the 11.224 mW,
about 4 to 6 uW each on the 124.7 MHz core clock whatever their data. The
modules are given in the following table.

===============  =========  =======  ===============  =============
Module           Registers  mW       Rarely loaded    Their mW
===============  =========  =======  ===============  =============
u_results        704        3.365    112              0.560
u_line_sync      489        2.596    489              2.596
u_nco            313        1.634    293              1.550
u_cm             221        0.969    197              0.857
u_cmd_sync       169        0.960    166              0.945
u_apb            671        0.724    668              0.720
u_sequencer      102        0.538    95               0.492
Lockup latches   40         0.179    36               0.160
Others           48         0.258    29               0.168
All              2,757      11.224   2,085            8.048
===============  =========  =======  ===============  =============

The largest rarely loaded banks are ``u_cmd_sync.snap_tap_delay`` and
``u_line_sync.tap_delay``, ``delay_a`` and ``delay_b`` (120 registers and
about 0.64 to 0.68 mW each), and ``u_nco.increment_a``, ``increment_b``
and ``phase`` (96 registers and about 0.50 mW each). They are enable
registers, whose enable selects the old value in front of a flop clocked
on every edge. The apb registers run on pclk at 25 MHz and draw about
1 uW each. The partition's registers are already behind clock gates: only
58 of its 2,796 are rarely loaded (0.308 of 6.010 mW).

The top's clock network of 7.643 mW is made up as given in the following
table.

=================================  ======  ======
Part                               Cells   mW
=================================  ======  ======
Leaf buffers                       608     4.062
Tree buffers                       133     2.622
H-tree to the partitions           31      0.525
Delay buffers ahead of branches    45      0.150
Trunk                              8       0.100
Clock gates                        10      0.072
Branch roots (own and core)        2       0.061
Clock mux cells                    9       0.019
Repair buffer on a clock net       1       0.017
Common balance buffers             4       0.016
=================================  ======  ======

The leaf and tree buffers (6.684 mW) are the trees of the top's own
registers: results 2.158 mW, line 1.295, nco 0.926, core branch 0.760,
cm 0.663, apb 0.410, sequencer 0.323 and the rest 0.148. The branch gates
of the clock entry pass the clock 93.9% of the workload, so the line and
nco trees run at the full rate for banks that are all or nearly all
rarely loaded: 3.891 mW for line (tree and registers) and 2.560 mW for
nco. The trunk and the H-tree to the partitions take 0.625 mW, and the
roots and balance buffers of the top's own branches 0.227 mW.

13f SRAM writes of unchanged weights
====================================

The energy of each clock edge of the partition's SRAMs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, typical Liberty) is given by the
enables of its port in the following table. Both ports have the same
figures.

================================  ==================
Enables at the edge               pJ per rising edge
================================  ==================
MEN and REN (read)                26.006
MEN and WEN (write)               33.450
MEN, WEN and REN                  37.728
REN without MEN                   0.302
WEN without MEN                   0.504
WEN and REN without MEN           1.136
None                              0
================================  ==================

Port A reads and port B writes. In the workload both clocks have
124.72 MHz of rising edges, and each enable of a weight bank is high
88.02% of the time (the accumulator bank's 88.94%). The timer takes the
pins of a when-condition as independent, so it counts a write on
0.8802 x 0.8802 of the edges, although ``B_MEN`` and ``B_WEN`` are the
same signal. Computed that way, the clock pins of a weight bank give
2.517 mW on the read port and 3.239 mW on the write port, which leaves
0.112 mW for the other pins of the 5.868 mW that sign-off lists.

The lanes adapt only while ``u_ctl.mac_adapt`` is 1, 29.34% of the
workload. At other times every weight is written back unchanged
(specification 2.4). The writes of the weight banks in that time are
given in the following table, taking the write enable and the adapt flag
as independent.

==============================  ==========  ==========  =====================
Level                           Writes      Unchanged   Share of the power
==============================  ==========  ==========  =====================
One weight bank                 3.232 mW    2.284 mW    38.9% of 5.868 mW
Partition (two weight banks)    6.464 mW    4.568 mW    15.2% of 29.978 mW
Block (eight weight banks)      25.856 mW   18.272 mW   13.0% of 140.920 mW
==============================  ==========  ==========  =====================

Counted with the enables as one signal, the unchanged writes would be
2.595 mW for each bank and 20.76 mW in the block. The partition's
``ctl_adapt`` port is valid only with ``ctl_sample`` (its duty is 0.11%),
so the flag held in ``u_ctl`` is used.

Not measured
============

- No change was tried: the savings named above are what the cells and
  power of run 12 contain, not results of a layout.
- The corner that bound each hold repair is not printed by the layout
  tool. The split of the steps within a stage rests on the order of the
  cells' numbers and on the logs' counts.
- The hold walk stops at logic gates and reset pins, so 17 hold cells
  (15 in the top) are classed by such a pin only.
- Power is sign-off's single workload in func_a at the typical corner.
  No power was computed for func_b or at other corners.
- The 544 cells by which run 12's top is smaller than run 11's were not
  broken down, since run 11's layout was not read.
