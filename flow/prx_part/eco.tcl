# -----------------------------------------------------------------------------
# prx_part/eco.tcl  Partition edits on the clock database, others held still
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
set start [clock milliseconds]
set clock_dir $build_dir/clock
set eco_dir   $build_dir/eco

load_stage $clock_dir/clock.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
source $::env(ECO_FILE)
repair_timing -setup
repair_timing -hold -hold_margin $clock(hold_margin)

# -----------------------------------------------------------------------------
# Legalize
# -----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

save_stage $eco_dir eco
estimate_parasitics -placement
report_placed_timing $eco_dir func_a
stage_timer $build_dir/stage_times.rpt eco $start
