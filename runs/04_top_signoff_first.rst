.. ---------------------------------------------------------------------------
.. 04_top_signoff_first.rst  First full sign-off of the top
.. ---------------------------------------------------------------------------

======================================
Run 04: first full sign-off of the top
======================================

The top was laid out on the partition of run 03 (commit cdcc126) and run
through every check. It passed 16 checks, among them bench, coverage,
mutants, gatesim, power, routing, drc, macros and levels, and failed 14.
The failures, their causes and the fixes are listed in the following table.

==============  =============================================  ==========================================
Check           Report                                          Cause and fix
==============  =============================================  ==========================================
lock            ``against`` set in a file that is not locked    APB shift budgets moved to a clock of
                                                                their own, ``scan_pclk``
structure       10 unread inputs                                word addressing and unused data bits,
                                                                listed with the reason
crossings       657 crossings with no entry                     each scheme listed: synchronizers,
                                                                resets, held configuration and status
equiv, rtl      32 partition ``scan_in`` pins differ            lockup latches in front of each
                                                                partition; the pins are held as scan
slack           scan_shift hold, AFE ports into partitions      capture paths cut while shifting
clocks          scan_shift port skew 1.39 ns against 1.2        APB registers ahead of the trunk, now
                                                                measured on ``scan_pclk``
sdc, excepts.   budgets and reasons of the shift mode           SDC edited while the run was reading it
grid, ir, lvs   VDD in 5 pieces, 2,000 filler pins cut off      strip rails not joined to the grid
electrical      1,586 AFE ports with no buffer                  port buffers to be placed at the pins
==============  =============================================  ==========================================

The SDC of scan_shift was changed while this run was in progress, so its
timing checks read a mixture, and they were run again on their own.
