# -----------------------------------------------------------------------------
# config/prx_part_place.tcl  Partition placement and repair
# -----------------------------------------------------------------------------

set place(density)       0.60
set place(max_wire)      500
set place(repair_timing) 1
