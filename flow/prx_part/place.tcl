# -----------------------------------------------------------------------------
# prx_part/place.tcl  Partition placement, scan stitch and repair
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
set held [hold_macro_registers $fp(bank_master) [expr {$fp(halo) + 2.0}]]
global_placement -timing_driven -density $place(density) -random_seed $run(seed)
free_macro_registers $held
stage_timer $build_dir/stage_times.rpt global_place $step

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
scan_build_chains {} $place_dir/scan_chains.rpt

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
puts "placement: [place_spares $spare(groups) $spare(mix) $spare(share)] spare cells"
global_connect

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------
set step [clock milliseconds]
# Every port gets a buffer of its own, so that its pin sees one cell of
# known drive and load
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $place(max_wire)
foreach {master output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  puts "placement: [share_ties $master $output $tie(loads) $tie(span)] $master cells removed by sharing"
}
detailed_placement
puts "placement: [fix_spares] spare cells fixed"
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
