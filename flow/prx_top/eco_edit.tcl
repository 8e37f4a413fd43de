# -----------------------------------------------------------------------------
# prx_top/eco_edit.tcl  Spare-cell edits on a released top
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/eco_edit.tcl
set start [clock milliseconds]

set base_dir [env_or BASE_DIR build/prx_top]
set eco_file $::env(ECO_FILE)

# The released wiring's timing at the slow corner, for the choice among
# copies of a signal
load_stage $base_dir/final/$design(name).odb slow
set ::clock_tree_built 1
read_constraints $sdc_file
extract_wires $eco_dir/base_slow.spef

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
source $eco_file
eco_edits
if {[llength $eco(touched)] > $eco(bound)} {
  error "eco: [llength $eco(touched)] nets touched, over the bound of $eco(bound)"
}

# Pins whose timing the report compares with the released layout's
set out [open $eco_dir/endpoints.txt w]
puts $out [join $eco(endpoints) \n]
close $out

# The touched nets lose their wires, so that they alone are routed again
set taken 0
foreach name $eco(touched) {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: [llength $eco(used)] spares used, [llength $eco(touched)] nets touched, $taken wires taken up"

set out [open $eco_dir/touched.txt w]
puts $out [join $eco(touched) \n]
close $out

set out [open $eco_dir/spares.tsv w]
foreach join $eco(joins) {
  puts $out [join $join \t]
}
close $out

write_def $eco_dir/patched.def
write_verilog $eco_dir/patched.v
stage_timer $build_dir/stage_times.rpt metal_eco_edit $start
