# -----------------------------------------------------------------------------
# config/prx_part_grid.tcl  Partition supply grid
# -----------------------------------------------------------------------------

set pdn(rail_width)     0.44
set pdn(sram_m5_width)  2.00
set pdn(sram_m5_pitch)  20.00
set pdn(sram_m5_offset) 5.00
set pdn(tm1_width)      2.20
