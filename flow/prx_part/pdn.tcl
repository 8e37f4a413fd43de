# -----------------------------------------------------------------------------
# prx_part/pdn.tcl  Partition supply grid and TopMetal1 supply pins
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

load_stage $fp_dir/floorplan.odb
source $fp_dir/outline.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $route(grid_top)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $route(grid_top) -width $pdn(tm1_width) \
  -pitch $outline(tm1_pitch) -offset $outline(tm1_offset) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $route(grid_top)]

# -----------------------------------------------------------------------------
# Bank grid
# -----------------------------------------------------------------------------
# Metal5 straps cross the banks' Metal4 supply pins, which the core grid
# does not reach
define_pdn_grid -name banks -macro -cells [list [string map {* .*} $fp(bank_master)]] \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $pdn(sram_m5_width) \
  -pitch $pdn(sram_m5_pitch) -offset $pdn(sram_m5_offset)
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $route(grid_top)]

pdngen

save_stage $fp_dir pdn
stage_timer $build_dir/stage_times.rpt pdn $start
