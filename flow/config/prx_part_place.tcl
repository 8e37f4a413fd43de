# -----------------------------------------------------------------------------
# config/prx_part_place.tcl  Partition placement and repair
# -----------------------------------------------------------------------------

set place(density)       0.60
set place(max_wire)      500
set place(repair_timing) 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The library's fanout limit of 8 binds the tree's leaves too
set clock(cluster_size)     8
set clock(cluster_diameter) 60
set clock(buffers)          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(root_buffer)      sg13g2_buf_16
set clock(hold_margin)      0.1
