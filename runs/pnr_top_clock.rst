.. ---------------------------------------------------------------------------
.. pnr_top_clock.rst  Top clock trunk, H-tree and balance
.. ---------------------------------------------------------------------------

===================================
Top clock trunk, H-tree and balance
===================================

1 Structure
===========

The top's core clock leaves the glitch-free mux and the test mux, whose
cells are kept as the netlist has them, and passes a trunk of delay cells
at the mux and two drivers to the height of the H-tree. The four
partition gates stand together east of the SRAMs at the centre. Each
drives its own branch of six repeaters to its partition's clock pin, with
a repeater on the fork between two partitions so that all four paths are
alike. The top's own registers hang on one root at the trunk's end. Each
of the six datapath gates and a root for the ungated registers heads a
branch, which the tree builder fills, and buffers ahead of each head bring
it to the partitions' latency. The mux synchronizers and the APB registers
have trees of their own ahead of the trunk.

2 Runs
======

The runs are listed in the following table.

=================  ==========================================================
Run                Content
=================  ==========================================================
``top_clock_1``    trunk, H-tree, one delay chain ahead of all own registers
``top_clock_2``    a branch for each gate and for the ungated registers
``top_clock_3``    AFE hold margin in the partition, own registers 0.1 ns late
``top_clock_4``    first run of that tree to GDS
``top_clock_5``    balance measured on global routes and again after routing
=================  ==========================================================

3 Causes and fixes
==================

3.1 Gated branches
------------------

In ``top_clock_1`` one chain served all own registers, and the tree
builder balanced no gated branch against the others. The registers on
core itself sat 1.4 ns before the results branch::

    u_cmd_sync          169  min 3.586 max 3.597
    u_results           391  min 4.691 max 5.017
    insertion core slow: min 3.586 mean 4.602 max 5.017 skew 1.431 ns

The ungated registers now get a root of their own, and buffers are set
ahead of each branch until its middle latency meets the target.

3.2 AFE hold
------------

The AFE words run from the ports straight into the partitions, with no
row near the south pins for a buffer. Their hold budget counts from the
top's mean clock arrival, and with 5% derates on a 4.7 ns tree they
missed hold at the fast corner::

    afe_data[*] -> u_part0/afe_data[*]   384 ends
    timing func_a fast hold -0.145/-70.021

The partition now repairs these inputs for 0.30 ns more hold than their
budget, and the top's own registers clock 0.1 ns after the partitions'
middle. Hold at the fast corner went to +0.10 ns.

3.3 Estimates and extraction
----------------------------

Placement estimates read the H-tree's long wires about 0.45 ns slower than
the extraction, and the results tree's leaves 0.3 ns apart. A tree balanced
by placement came out 1.0 ns wide once routed::

    u_part0..3 clock pins       3.14 to 3.30 ns
    u_results   708  min 3.862 max 4.304
    insertion core slow: min 3.862 mean 4.519 max 4.815 skew 0.953 ns

This is ``top_clock_4``. The clock stage now measures on global routes,
balances on the middle of each branch rather than its mean, and the repair
round measures again on the extraction and adds or takes out buffers
ahead of a branch. A buffer ahead of a branch first stood at the root and
drove the long wire to its gate, which made one cell worth 0.47 ns in the
results branch instead of 0.13 ns, and the repair rounds swung it to and
fro. The buffers now stand next to the branch's head.

4 Results
=========

The insertion delay from the clock port to every flop and SRAM clock pin
of core, partitions' registers included by their views, is given in the
following table, in ns, for ``func_a``. The figures of ``func_b`` differ
by under 10 ps.

=======  ===========  =====  =====  =====  =====
Run      Corner       Min    Mean   Max    Skew
=======  ===========  =====  =====  =====  =====
clock_1  slow, place  3.586  4.602  5.017  1.431
clock_2  slow, place  4.464  4.764  4.906  0.442
clock_4  slow, route  3.862  4.519  4.815  0.953
clock_5  slow, route  4.227  4.552  4.701  0.474
clock_5  typ, route   2.671  2.874  2.974  0.303
clock_5  fast, route  1.806  1.935  2.002  0.195
=======  ===========  =====  =====  =====  =====

The figures by placement of ``top_clock_1`` and ``top_clock_2`` read the
H-tree late, as section 3.3 tells.

The limits are 5.1 ns of insertion delay and 0.8 ns of skew across the
block, and the partition's own skew is 0.322 ns against 0.6 ns.

5 Open points
=============

In ``scan_shift`` the APB registers, ahead of the trunk, clock 3.5 ns
before the core registers. Against the committed ``scan_shift``
constraints hold failed on the functional paths between them (-2.80 ns,
1,251 ns in total, at the slow corner). The constraints of commit
c9cd5c8 cut the capture paths while shifting, and what remains are the 39
APB outputs, whose budget counts from the mean arrival of all scan_clk
registers (-2.867 ns, 95.7 ns in total, at the slow corner). They need a
budget against the APB registers. Delaying the APB tree by 3.5 ns would
cure it at the cost of the short APB latency that the specification
states.
