# -----------------------------------------------------------------------------
# prx_top/eco_timing.tcl  Slack through an ECO's pins, one corner
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/eco_edit.tcl

set layout [env_or ECO_LAYOUT $final_dir/$design(name).odb]
set tag    $::env(ECO_TAG)

load_stage $layout
set ::clock_tree_built 1
read_constraints $sdc_file
extract_wires $eco_dir/timing_${tag}_$session_corner.spef

set in [open $eco_dir/endpoints.txt]
set eco(endpoints) [split [string trim [read $in]] \n]
close $in

set out [open $eco_dir/timing_${tag}_$session_corner.tsv w]
puts $out "# pin\tcorner\tcheck\tslack_ns"
dict for {key slack} [eco_endpoint_slacks] {
  puts $out [join [concat $key $slack] \t]
}
close $out
