# -----------------------------------------------------------------------------
# write_sdf.tcl  Extracted delays of one layout level at one corner
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/config/common.tcl
source $flow_dir/common/procs.tcl

set_thread_count [env_or NUM_THREADS $run(threads)]

set corner_name [env_or SDF_CORNER ""]
if {![info exists rc_scale($corner_name)]} {
  puts "sdf: corner '$corner_name' is none of [lsort [array names rc_scale]]"
  exit 1
}

read_db $::env(SDF_DB)
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}

# Port environment of the functional constraints, without their case
# analysis, so that both legs of the clock mux keep their arcs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# A routed layout is extracted as the flow's final timing extracts it, with
# the technology LEF's via resistance and the corner's rc_scale. A layout
# that is not routed yet is estimated from its placement at nominal
# capacitance, as the flow's placed timing sees it.
set spef [file rootname $::env(SDF_FILE)].spef
if {[env_or SDF_ESTIMATE 0]} {
  source $kit(rc)
  estimate_parasitics -placement -spef_file $spef
  read_spef $spef
  puts "sdf: $corner_name, wires estimated from the placement, capacitance not scaled"
} else {
  set ::loaded_corners [list $corner_name]
  extract_wires $spef
  puts "sdf: $corner_name, wires extracted, capacitance scaled by $rc_scale($corner_name)"
}

write_sdf -divider . -digits 4 $::env(SDF_FILE)
puts "sdf: $::env(SDF_FILE)"
