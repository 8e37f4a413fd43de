# -----------------------------------------------------------------------------
# config/prx_top_floorplan.tcl  Top die, macros and pins
# -----------------------------------------------------------------------------

set design(name)        prx_top
set design(macros)      {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set design(blocks)      {prx_part}

# -----------------------------------------------------------------------------
# Die and macros
# -----------------------------------------------------------------------------
set fp(part_master)     prx_part
set fp(south_space)     20.0
set fp(side_space)      20.0
set fp(strip)           300.0
set fp(core_space)      {3.78 3.78 2.40 2.40}
set fp(halo)            10.0
set fp(row_min_width)   40.0

# Clearance from the AFE band rows to the partitions. The TopMetal1 straps end
# 3.28 um short of a partition, and the last rail must still reach them.
set fp(afe_band_gap)    4.0

# Result memories stand over each partition's SRAM column, the history
# memory over the result memory nearest the centre, all pins facing south.
# The 40 um slot under each result memory carries the wires of its pins
# and the strip's signals past the centre, which 20 um left overfull.
set fp(result_master)   RM_IHPSG13_1P_256x32*
set fp(history_master)  RM_IHPSG13_2P_256x16*
set fp(result_x)        12.48
set fp(result_gap)      40.0
set fp(history_gap)     40.0
set fp(orient)          R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pins(layer)         Metal4
set pins(afe_port)      afe_data
set pins(afe_word)      12
set pins(part_words)    32
set pins(north_pitch)   2.88
set pins(south_extra)   {afe_convert}
set pins(afe_buffer)    sg13g2_buf_1

# Buffer of every other signal port, and the ports that keep none: the
# clocks feed the clock entry, the AFE inputs have their own, and the scan
# ports are rewired by the chain stitch. A port that drives a hand-placed
# cell of the clock entry keeps none either.
set pins(port_buffer)      sg13g2_buf_4
set pins(port_buffer_skip) {afe_data* clk_a clk_b pclk core_clk_out scan_in* scan_out*}

# Ports whose buffer goes in front of a kept cell of the clock entry: the
# scan clock reaches only the test muxes, so the functional clock paths and
# their duty cycle stay as they are
set pins(port_buffer_kept) {scan_clk}

set pins(north_order) {
  scan_in scan_out scan_en test_mode scan_clk
  paddr psel penable pwrite pwdata prdata pready pslverr irq presetn pclk
  clk_a clk_b core_clk_out core_rst_n line_sync
  res_ready res_valid res_last res_data
}
