# -----------------------------------------------------------------------------
# common/final_timing.tcl  Extracted timing of one mode at one corner
# -----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/$::env(LEVEL)/setup.tcl
source $flow_dir/common/timing.tcl
set mode [env_or MODE func_a]
if {$design(blocks) ne ""} {
  source $views_dir/prx_part_clock_$session_corner.tcl
}

load_stage $final_dir/$design(name).odb
set ::clock_tree_built 1
read_constraints [mode_sdc $level $mode]
extract_wires $final_dir/$design(name)_$session_corner.spef

set report $final_dir/timing_${mode}_$session_corner.rpt
report_corner_timing $report $mode
foreach clock_name {core scan_clk} {
  if {[llength [get_clocks -quiet $clock_name]] > 0} {
    report_insertion $report $clock_name $session_corner
  }
}
