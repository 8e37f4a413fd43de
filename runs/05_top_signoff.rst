.. ---------------------------------------------------------------------------
.. 05_top_signoff.rst  Full sign-off runs of the top to SIGNOFF PASS
.. ---------------------------------------------------------------------------

=======================================
Run 05: the top's sign-off runs to PASS
=======================================

After run 04, each failure was traced to its cause in the layout or the
configuration, and the top was laid out and signed off again until the
command gave SIGNOFF PASS. The runs are listed in the following table.

======  ===========  ===============================================  ===============================================
Run     Commit       Failed                                           Cause and fix
======  ===========  ===============================================  ===============================================
2       7a8ff5b      crossings, electrical (30 ports)                 a command synchronizer's first stage fed a
                                                                      lockup latch at the end of a chain run, so each
                                                                      first stage is now followed by its own second
                                                                      stage; repair took out most north port buffers,
                                                                      which are now kept
3       b2cca92      electrical (slew on 26 SRAM pins, 2 ports)       one buffered constant drove all BIST inputs of
                                                                      the history SRAM; scan_clk and one scan_in had
                                                                      no buffer
4       ff18469      electrical (the same 26 pins), slack             synthesis buffers on constant nets survived the
                     (-0.112 ns, scan_in to a chain head)             tie repair; a chain head far from its port
5       465e03c      none                                             buffers taken off constant nets before the tie
                                                                      cells are spread; 0.5 ns scan_in budget
======  ===========  ===============================================  ===============================================

Run 5 ended with::

    SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Its figures are recorded in ``runs/signoff.csv``. The worst slack of each
mode is given in the following table (ns, extracted, 5% OCV).

===========  ==============  ==============  ==============
Mode         Setup, slow     Setup, fast     Hold, fast
===========  ==============  ==============  ==============
func_a       +0.932          +2.511          +0.083
func_b       +0.927          +3.962          +0.083
scan_shift   +15.565         +18.026         +0.083
===========  ==============  ==============  ==============

The top has 18,993 placed cells and 81.6% utilization of its strip
(partitions counted as macros), 0 router violations, DRC and LVS clean,
0.26% static IR drop on the top's own grid (1.5% allowed), and 143.8 mW in
the workload, of which 122.4 mW is the SRAMs'. Sign-off times the top with
the partitions' Liberty views; flat timing across both levels is the
project's own check (run 06).
