# -----------------------------------------------------------------------------
# config/prx_part_floorplan.tcl  Partition die, macros and pins
# -----------------------------------------------------------------------------

set design(name)        prx_part
set design(macros)      {RM_IHPSG13_2P_256x32_c2_bm_bist}
set design(blocks)      {}

# -----------------------------------------------------------------------------
# Die and macros
# -----------------------------------------------------------------------------
set fp(utilization)     0.53

# Cells that placement adds before the starting utilization is measured:
# a buffer at every port, shared tie cells and the repair of slew and wire
# length. Measured on the placed scan netlist as the placed cell and SRAM
# area less this script's estimate from synthesis and the scan swap (607,245
# um2 against 590,899 um2 on the outline of 1,060.32 x 1,103.76 um, with
# shared tie cells).
set fp(place_growth)    16346.0
set fp(nominal)         {1060.0 1100.0}

# Release 1.3's die, which every later layout keeps, so that the chip's
# floorplan, the top's channels and the AFE pin order stay as released
set fp(outline)         {1056.00 1099.98}
set fp(core_space)      {3.78 3.78 2.40 2.40}

# Bands from south to north, in um
set fp(capture_band)    170.1
set fp(afe_keepout)     150.0
set fp(halo)            10.0
set fp(column_min)      300.0
set fp(band_min)        120.0

# Instance patterns of the three banks, and their orientation
set fp(bank_master)     RM_IHPSG13_2P_256x32*
set fp(bank_w0)         {*lane*0*weight_bank*  MX}
set fp(bank_w1)         {*lane*1*weight_bank*  R0}
set fp(bank_acc)        {*acc_bank*            R0}

# Share of the space between w0 and acc that lies below w1
set fp(lane_share)      0.5

# The TopMetal1 pitch is fitted so that the partition and one channel of
# the top repeat in whole pitches, and the top's straps meet every copy
set fp(tm1_pitch)       75.60
set fp(tm1_offset)      13.60
set fp(channel_max)     40.0
set fp(channel_min)     30.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pins(layer)         Metal4
set pins(afe_port)      afe_data
set pins(afe_pitch)     2.40
set pins(north_pitch)   2.88
set pins(column_margin) 12.0
set pins(clock_port)    clk

# North pins west to east, clk at the middle of the column
set pins(north_order) {
  scan_in scan_en test_mode rst_n
  ctl_sample ctl_flush ctl_sym_first ctl_frame_first ctl_adapt ctl_mu ctl_edge
  bc_valid bc_addr bc_data
  clk
  cm_psum acc_valid acc_data scan_out
}
