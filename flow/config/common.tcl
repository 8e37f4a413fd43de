# -----------------------------------------------------------------------------
# config/common.tcl  Kit, corners and run settings shared by both levels
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
set kit(platform)   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(sram)       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit(tech_lef)   $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef)   $kit(platform)/lef/sg13g2_stdcell.lef
set kit(site)       CoreSite
set kit(site_x)     0.48
set kit(row_y)      3.78
set kit(rc)         $kit(platform)/setRC.tcl
set kit(rcx)        $kit(platform)/rcx_patterns.rules

# Liberty suffix of each corner, standard cells then SRAMs
set corner(slow)    {slow_1p08V_125C  slow_1p08V_125C}
set corner(typ)     {typ_1p20V_25C    typ_1p20V_25C}
set corner(fast)    {fast_1p32V_m40C  fast_1p32V_m55C}

# Wire capacitance of each corner against the kit's nominal extraction
# rules, as sign-off scales it: max RC at slow, min RC at fast
set rc_scale(slow)  1.12
set rc_scale(typ)   1.0
set rc_scale(fast)  0.88

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
set run(threads)    4
set run(seed)       1

# One layout serves both speed grades of clk_a, so it is laid out and
# repaired at the faster, 147.456 MHz (a147); timing and views of the
# 133.12 MHz grade (a133) are taken on the same layout with GRADE=a133
set run(grade)      a147

# Signals stay on Metal1 to Metal5, and the grid ends on TopMetal1
set route(signal_min)   Metal1
set route(signal_max)   Metal5
set route(place_min)    Metal2
set route(grid_top)     TopMetal1
set route(forbidden)    TopMetal2

# Cells that no step may add. Hold repair takes the longest delay cell
# alone, since the short ones needed up to twice as many cells for the
# same margin.
set run(dont_use) {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
}

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# One tie cell serves up to the kit's fanout limit of constant pins within
# the span, measured from the group's first pin
set tie(loads)      8
set tie(span)       60.0

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
set timing(derate_late)   1.05
set timing(derate_early)  0.95
set timing(wns_target)   -0.38
set timing(path_count)    20
set timing(report_slack)  0.5

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One group carries a likely fix: a status or enable bit (two registers
# with reset and their set, clear, enable and read-back gates), a buffer
# and a delay cell for a drive or hold repair, and a clock gate for a new
# register bank. A unit gets a group for each started share of registers.
set spare(mix) {
  sg13g2_dfrbpq_1      2
  sg13g2_nand2_1       2
  sg13g2_nand3_1       2
  sg13g2_nor2_1        2
  sg13g2_a21oi_1       1
  sg13g2_a22oi_1       1
  sg13g2_o21ai_1       1
  sg13g2_mux2_1        1
  sg13g2_xor2_1        1
  sg13g2_inv_1         2
  sg13g2_buf_2         1
  sg13g2_dlygate4sd3_1 1
  sg13g2_slgcp_1       1
}
set spare(share)    600
