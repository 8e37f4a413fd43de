# -----------------------------------------------------------------------------
# write_sdf.tcl  Extracted delays of one layout level at one corner
# -----------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

read_db $::env(SDF_DB)
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}

# Port environment of the functional constraints, without their case
# analysis, so that both legs of the clock mux keep their arcs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The extraction reaches the delay calculator through a SPEF file. A layout
# that is not routed yet is estimated from its placement instead.
set spef [file rootname $::env(SDF_FILE)].spef
if {[info exists ::env(SDF_ESTIMATE)] && $::env(SDF_ESTIMATE)} {
  source $::env(SDF_LAYER_RC)
  estimate_parasitics -placement -spef_file $spef
  puts "sdf: wires estimated from the placement"
} else {
  extract_parasitics -ext_model_file $::env(SDF_RC_RULES)
  write_spef $spef
  puts "sdf: extracted wires"
}
read_spef $spef

write_sdf -divider . -digits 4 $::env(SDF_FILE)
puts "sdf: $::env(SDF_FILE)"
