# -----------------------------------------------------------------------------
# prx_top/place.tcl  Top placement, scan stitch through partitions
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/scan/stitch.tcl
set start [clock milliseconds]

load_stage $fp_dir/pdn.odb
read_constraints $sdc_file
apply_ocv
set_routing_layers -signal $route(place_min)-$route(signal_max)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set step [clock milliseconds]
set held [hold_macro_registers RM_IHPSG13_* [expr {$fp(halo) + 2.0}]]
global_placement -timing_driven -density $place(density) -random_seed $run(seed)
free_macro_registers $held
stage_timer $build_dir/stage_times.rpt global_place $step

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set parts {}
foreach part [insts_of_master $fp(part_master)] {
  lappend parts [list [lindex [$part getLocation] 0] $part]
}
set parts_west_to_east {}
foreach pair [lsort -integer -index 0 $parts] {
  lappend parts_west_to_east [lindex $pair 1]
}
scan_build_chains $parts_west_to_east $place_dir/scan_chains.rpt

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------
set step [clock milliseconds]
estimate_parasitics -placement
repair_design -max_wire_length $place(max_wire)
detailed_placement
stage_timer $build_dir/stage_times.rpt repair_design $step

# Timing as the netlist and floorplan give it, before any timing repair
estimate_parasitics -placement
report_placed_timing $place_dir func_a _design

if {$place(repair_timing)} {
  set step [clock milliseconds]
  repair_timing -setup
  detailed_placement
  stage_timer $build_dir/stage_times.rpt repair_timing $step
}
check_placement

report_utilization $place_dir/utilization.rpt
save_stage $place_dir place

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_placed_timing $place_dir func_a
stage_timer $build_dir/stage_times.rpt place $start
