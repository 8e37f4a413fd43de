# -----------------------------------------------------------------------------
# prx_part/clock.tcl  Partition clock tree and repair after it
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
set start [clock milliseconds]
set clock_dir $build_dir/clock

load_stage $place_dir/place.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_routing_layers -signal $route(place_min)-$route(signal_max)

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
  -sink_clustering_size $clock(cluster_size) -sink_clustering_max_diameter $clock(cluster_diameter)
set_propagated_clock [all_clocks]
detailed_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Hold into the SRAMs needs a margin of its own at the fast corner, which a
# session of that corner repairs before routing
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $clock(hold_margin)
detailed_placement
check_placement

save_stage $clock_dir clock
estimate_parasitics -placement
report_clock_skew > $clock_dir/skew.rpt
report_placed_timing $clock_dir func_a
stage_timer $build_dir/stage_times.rpt clock $start
