# -----------------------------------------------------------------------------
# prx_part/clock.tcl  Partition clock tree and repair after it
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
set start [clock milliseconds]

load_stage $place_dir/place.odb $clock(corners)
read_constraints $sdc_file
set_routing_layers -signal $route(place_min)-$route(signal_max)

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
set step [clock milliseconds]
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
  -sink_clustering_size $clock(cluster_size) -sink_clustering_max_diameter $clock(cluster_diameter) \
  {*}[cts_options]
detailed_placement
report_cts -out_file $clock_dir/cts.rpt
stage_timer $build_dir/stage_times.rpt clock_tree $step

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

set step [clock milliseconds]
repair_design
repair_timing -setup -setup_margin $clock(setup_margin)
repair_timing -hold -hold_margin $clock(hold_margin)

# The AFE words come from the top's ports, whose budgets count from the
# top's mean clock arrival with the derates of its long tree, and the top
# has no room to delay them. Their registers here get more hold margin,
# and the constraints are then read again as they stand.
set outside [at_mean_arrival $port_clock]
foreach {pattern margin} $clock(input_hold_margin) {
  set_input_delay {*}$outside -min [expr {-$margin}] [get_ports $pattern]
}
repair_timing -hold -hold_margin $clock(hold_margin)
read_constraints $sdc_file

# Hold in the other modes, whose constraints replace this mode's for the
# repair and are then read again as they stand
foreach mode $clock(hold_modes) {
  read_constraints [mode_sdc $level $mode]
  repair_timing -hold -hold_margin $clock(hold_margin)
}
read_constraints $sdc_file

detailed_placement
check_placement
stage_timer $build_dir/stage_times.rpt clock_repair $step

report_utilization $clock_dir/utilization.rpt
save_stage $clock_dir clock

estimate_parasitics -placement
report_corner_timing $clock_dir/timing.rpt func_a
report_insertion $clock_dir/timing.rpt core slow
stage_timer $build_dir/stage_times.rpt clock $start
