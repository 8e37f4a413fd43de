.. ---------------------------------------------------------------------------
.. 06_own_checks.rst  The project's own checks on the signed-off layout
.. ---------------------------------------------------------------------------

===========================================
Run 06: own checks on the signed-off layout
===========================================

The project's own checks were run on the layout of run 05 (commit
465e03c), with the parasitics that the sign-off runs extracted
(``make check-flat-timing check-clock-tree check-layout CHECK_SPEF=signoff``
and ``make check-sim``). Their results are given in the following table.

=============================  ==============================================  ========
Check                          Result                                          Verdict
=============================  ==============================================  ========
clock tree, func_a slow        insertion 4.845 ns, skew 0.538 ns across the     pass
                               block, 0.316 ns in each partition
layout figures                 partition 54.8% placed and 57.5% final,          pass
                               channels 36.96 um, no TopMetal2 shape
scan shift                     every chain of both levels at its length         pass
four-state start               RTL, synthesis and layout netlists, 3 seeds      pass
idle ratio                     5.16% of the workload's standard-cell power      pass
clock switch, RTL              3 seeds, shortest phase 3.756 ns                 pass
clock switch, fast delays      mux phases and every stream word                 pass
clock switch, slow delays      mux output 3.757 ns high, 3.755 ns low, but      fail
                               stream words shifted by one
flat timing, scan_shift        setup +15.57 ns, hold +0.067 ns at worst         pass
flat timing, func_a, func_b    setup +0.81 ns; hold -2.80 ns on 5 paths         fail
=============================  ==============================================  ========

The flat hold misses start at the scan lockup latches clocked by the pclk
tree and end at partition 0's chain heads::

    Startpoint: scan_lockup_4_337 (negative level-sensitive latch clocked by pclk)
    Endpoint: u_part0/g_lane[0].u_lane.update_high_q[17]$_DFF_PP0_
                                        -2.796   slack (VIOLATED)

The hierarchical sign-off cut their hold at the partitions' ``scan_in``
pins, which flat timing passes through. A cut named from the latches
(``-from pclk -through`` their outputs ``-to core``) was tried at commit
17d9fa5: the top's early check and sign-off then found that it matched no
path in the hierarchical view, so it was taken back, and the flat misses
stay open.

The switch simulation with slow-corner delays measures every mux phase
above 3.75 ns, so the duty-cycle budget of review finding DR-8 holds. Its
stream check samples ``res_data`` at the falling edge of ``core_clk_out``,
3.76 ns after the rise, while at the slow corner the outputs switch 3.2 to
4.7 ns after it. The sign-off timing of the stream ports passes, so the
harness needs a sampling point that follows the port budget; this stays
open until it has one.
