.. ---------------------------------------------------------------------------
.. 03_partition_signoff.rst  Full sign-off of the partition
.. ---------------------------------------------------------------------------

======================================
Run 03: full sign-off of the partition
======================================

The partition was laid out from a clean build (``make layout``) and the
sign-off command was run on it with every check. The first run, on the
layout of commit 71d9413, failed one check::

    FAIL  structure    5 of 6 items passed
            fail drivers: 8 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0], scan_out[1], ...

The RTL ties ``scan_out`` low, and the floorplan buffers every port. When
the chain stitch took the port over, the buffer between the tie cell and
the old net stayed, driving a net named like the port, which the netlist
written from the layout joined to the port's own net. The stitch now sweeps
the old driver chain back to the tie cell (commit a112668). The second run,
on the layout rebuilt with that fix, gave::

    SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

and recorded its figures in ``runs/signoff.csv``. The main figures are given
in the following table.

==========================  ==================  ====================
Figure                      First run           Second run
==========================  ==================  ====================
verdict                     FAIL (structure)    PASS
setup slack, worst mode     +1.103 ns           +0.988 ns
hold slack, worst mode      +0.082 ns           +0.061 ns
placed cells                20,129              20,219
utilization                 57.3%               57.5%
power, workload             30.3 mW             30.2 mW
static IR drop              not reached         0.065%
router violations, DRC      0, 0                0, 0
mutants caught              90% and 90%         90% and 90%
lines and branches covered  100% and 100%       100% and 100%
==========================  ==================  ====================

The worst setup path is in a lane's weight update, and the worst hold is in
scan_shift at the fast corner. The partition's clock arrives at its
registers 1.37 ns after its clock pin at the slow corner, with 0.15 ns of
skew.
