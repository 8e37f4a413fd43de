# -----------------------------------------------------------------------------
# config/prx_top_grid.tcl  Top supply grid
# -----------------------------------------------------------------------------

set pdn(rail_width)     0.44
set pdn(m5_width)       2.00
set pdn(m5_pitch)       37.80
set pdn(m5_offset)      9.45
set pdn(tm1_width)      2.20
set pdn(sram_m5_width)  2.00
set pdn(sram_m5_pitch)  20.00
set pdn(sram_m5_offset) 5.00
