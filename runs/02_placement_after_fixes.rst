.. ---------------------------------------------------------------------------
.. 02_placement_after_fixes.rst  Placement after the RTL and constraint fixes
.. ---------------------------------------------------------------------------

========================================
Run 02: placement after the fixes
========================================

Both levels were synthesized and placed again after the RTL fixes of run 01
and after the functional SDCs were changed to bound the scan chain hops
(commit 14cb677). Before that change, the functional modes timed the chain
hops as logic, and the top read -4.45 ns from ``scan_in[4]`` into a pclk
flop's scan data pin and -1.23 ns from a lockup latch into
``u_part0/scan_in[0]``. In func_a and func_b ``scan_en`` is held at 0, so
each hop is now bounded by ``set_max_delay -ignore_clock_latency`` like a
crossing, and its hold is left to scan_shift. The floorplan check confirms
that every scan enable pin is driven from ``scan_en`` through buffers and
inverter pairs alone (2,794 of 2,794 in the partition, 2,695 of 2,695 in
the top), which is the proof that the hold exception needs.

The figures at the slow corner in func_a, with OCV and uncertainty, are
given in the following table.

=========  ==========  ==========  ============  =============================================
Level      WNS         TNS         Hold WNS      Worst path
=========  ==========  ==========  ============  =============================================
prx_part   +1.231 ns   0           -0.657 ns     lane weight register to the weight update
prx_top    +0.905 ns   0           -0.385 ns     ``u_part3`` to ``scan_out[7]`` (output budget)
=========  ==========  ==========  ============  =============================================

Hold is repaired after the clock tree, so the placed hold figures are not
judged here. The early sign-off check (lock, sdc, constrained, exceptions)
gives PARTIAL, its best verdict, at both levels on these placed designs.
