# -----------------------------------------------------------------------------
# config/prx_part_clock.tcl  Partition clock tree and repair after it
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The library's fanout limit of 8 binds the tree's leaves too
set clock(cluster_size)     8
set clock(cluster_diameter) 60
set clock(buffers)          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(root_buffer)      sg13g2_buf_16

# Skew that the tree builder may spend on timing at most, where it can
set clock(max_skew)         0.30

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set clock(corners)          {slow fast}
set clock(setup_margin)     0.05
set clock(hold_margin)      0.10

# Ports whose hold gets more margin than their budget, in ns. With 0.30
# the AFE inputs met flat hold at the fast corner by 0.209 ns at worst
# (release 1.1 layout). With 0.15 the top's timing through the partition
# views missed it by 7 ps at fast, so 0.20 leaves about 0.04 ns there.
set clock(input_hold_margin) {afe_data* 0.20}

# Modes whose hold is repaired after the main mode's
set clock(hold_modes)       {scan_shift}
