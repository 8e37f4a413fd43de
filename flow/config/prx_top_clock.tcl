# -----------------------------------------------------------------------------
# config/prx_top_clock.tcl  Top clock structure and repair after it
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# Late latency at the slow corner midway between the partitions' earliest
# and latest register, at most, which keeps the latest of all below 4.9 ns
# and the 5.1 ns limit, and the earliest above 4.3 ns
set clock(target)           4.60
set clock(trunk_cell)       sg13g2_dlygate4sd1_1
set clock(trunk_driver)     sg13g2_buf_16
set clock(trunk_start)      6

# -----------------------------------------------------------------------------
# H-tree to the partitions
# -----------------------------------------------------------------------------
set clock(part_gates)       u_clock_entry.g_part_gate*.u_gate.u_gate
set clock(part_pin)         clk
set clock(htree_cell)       sg13g2_buf_8
set clock(htree_height)     180.0
set clock(htree_step)       360.0
set clock(root_clearance)   40.0

# Buffers at a partition pin that levels the H-tree's branches, and the
# delay each is taken to add until one is measured
set clock(part_pad_cell)    sg13g2_buf_2
set clock(part_pad_delay)   0.11

# -----------------------------------------------------------------------------
# Own registers
# -----------------------------------------------------------------------------
# Buffers ahead of the top's own branches bring their registers to the
# partitions' latency. Delay cells would serve with fewer cells, but they
# speed up more than the H-tree at the fast corner, and the top's registers
# then clock early against the partitions.
set clock(balance_cell)     sg13g2_buf_2

# The top's own registers clock this much after the partitions' middle. The
# AFE words run from the ports straight into the partitions, and against
# the 5% derates on a 4.7 ns tree their hold at the partition pins needs
# it, beside the margin that the partition keeps for them. It costs the
# same time on paths from the top into the partitions.
set clock(own_offset)       0.10

# Gate cell of the register banks inside the units, and the buffer that
# stands in its place ahead of the other registers of a branch
set clock(gate_master)      sg13g2_slgcp_1
set clock(split_cell)       sg13g2_buf_8
set clock(split_span)       500.0

set clock(cluster_size)     8
set clock(cluster_diameter) 60
set clock(buffers)          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(root_buffer)      sg13g2_buf_16

# Skew that the tree builder may spend on timing at most, where it can
set clock(max_skew)         0.15

# A tree buffer whose loads span more than this takes the largest size. A
# span of 783 um routed as 1.13 mm and gave 0.313 ns at slow on a buf_4.
set clock(long_net)         500.0

# Tree nets that reach farther than this from their driver get a relay for
# their far half
set clock(relay_span)       900.0

# Root buffer of a bank gate's tree
set clock(gated_root)       sg13g2_buf_8

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set clock(corners)          {slow fast}
set clock(setup_margin)     0.05
set clock(hold_margin)      0.10

# The AFE words run from the ports straight into the partitions, which
# give them 0.20 ns of hold beyond their budget. The top has no row beside
# those pins to delay them, so its repairs keep 0.03 ns in hand there: with
# the full margin, one repair after routing padded them with 1,219 cells.
set clock(port_hold_margin) {afe_data* 0.03}

# Modes whose hold is repaired after the main mode's. The shift mode's
# case analysis on the clocks and resets would outlive its constraints in
# this session, so it is not repaired here; its chain ends meet hold by
# the tester's hold on scan_in.
set clock(hold_modes)       {}
