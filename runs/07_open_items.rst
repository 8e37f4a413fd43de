.. ---------------------------------------------------------------------------
.. 07_open_items.rst  Flat hold, switch simulation, reset branch and views
.. ---------------------------------------------------------------------------

========================================================
Run 07: flat hold, switch simulation and the top's views
========================================================

Run 06 left three misses open: flat hold on five scan hops, the
slow-corner switch simulation, and the top's hand-off views. This run
closed them on the layout of commit fba2fd7, and ``signoff run --record``
on both levels of that commit gave SIGNOFF PASS (prx_part 28 checks,
prx_top 30 checks).

Flat hold
---------

The functional SDCs cut the hold of the chain hops into the partitions
with ``-to [get_pins u_part*/scan_in*]``. Where a partition is a timing
view the path ends on that pin, but in flat timing it runs on to the chain
head, so five hops from the pclk lockup latches missed hold by up to
2.80 ns. Written ``-through`` the same pins, the cut matches the paths in
both views. Before the change, a timer run on the hierarchical netlist
found the three worst hops both ``-to`` and ``-through`` the pins (slack
-2.62 ns without any cut), and with the new cut it found none. The
sign-off timing group passes with it (``--only timing``, 8 checks).

=====================  ===================  ===================
Flat timing, hold      Before (run 06)      After
=====================  ===================  ===================
func_a, func_b, slow   -2.796 ns, 5 paths   +0.149 ns
func_a, func_b, fast   -1.21 ns             +0.067 ns
scan_shift, fast       +0.067 ns            +0.067 ns
=====================  ===================  ===================

Switch simulation with slow-corner delays
-----------------------------------------

The bench read the result stream at the falling edge of ``core_clk_out``.
The port budgets count from the port registers' clock, which at the slow
corner arrives about 3 ns after ``core_clk_out`` leaves the block (the
top's timing view gives 1.8 to 2.0 ns from ``clk_a`` to ``core_clk_out``
and 5.5 ns from ``clk_a`` to ``res_data``), so every word was read one
cycle early. With ``+stream_edge=rise`` the words are read as they stood
just before the rising edge, as a receiver clocked from ``core_clk_out``
takes them. The old setting still fails on the same layout::

    1 symbol 0 word 9 (channel 1, tone 0, Q): 0xffffe2fa, model 0x00000123

With the stream read correctly, three errors appeared that the flood of
stream errors had hidden: ``res_valid`` fell 5.039 ns after
``core_rst_n``, against the 5 ns of specification section 6.2. The timer
leaves clear arcs out, so neither the flow nor sign-off times this path.
With clear arcs turned on, it ran through 17 buffers of the repaired reset
net. The first ECO round of the top now drives the reset pins of the
``res_valid`` and ``afe_convert`` registers from a buffer on the output of
the reset bypass mux (``flow/prx_top/reset_branch.tcl``).

======================================  =========  =========
core_rst_n falling to the port, slow    Before     After
======================================  =========  =========
``res_valid``, clear arcs timed         6.21 ns    4.87 ns
``afe_convert``, clear arcs timed       5.26 ns    2.91 ns
switch simulation, slow corner          fail       pass
switch simulation, fast corner          pass       pass
======================================  =========  =========

The timed figures are from wires extracted at nominal RC. The shorter
release path keeps removal at the fast corner, with recovery and removal
checks turned on in the timer: 0.62 ns to spare at ``res_valid`` and
0.23 ns at ``afe_convert`` (1.15 ns on the old path). The ECO still ends with
no violation (slow setup +1.095 ns, fast hold +0.105 ns). Both switch runs
report timing-check violations from the cell models, which are counted and
not judged: 204 at slow and 23 at fast after the first microsecond, at the
status synchronizer's first stage and in bursts at the random-phase
resets.

Views
-----

``flow/prx_top/views.tcl`` writes the top's LEF abstract and a Liberty
model for each mode and corner, each in a session of its own from the
mode's SDC without ``set_driving_cell``. The partition's abstract stage
writes the models of func_b and scan_shift as well. The partition's func_a
models came out byte for byte as before, so the top kept its layout until
the reset branch. The views of both levels take under 5 s a session.

Not done here
-------------

The clear-arc path is measured by hand and by the switch simulation, not
by a script of ``make signoff``. The views' parasitics are extracted with
the kit's nominal rules at every corner.
