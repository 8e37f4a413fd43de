# -----------------------------------------------------------------------------
# prx_part/abstract.tcl  Partition LEF and timing view for one corner
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

load_stage $place_dir/place.odb

# The views are written without set_driving_cell, which would count the
# clock port's driver into every arc and name the slow library at all corners
set source_sdc [open $sdc_file r]
set view_sdc_file $place_dir/view_$session_corner.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_constraints $view_sdc_file
estimate_parasitics -placement

write_timing_model -library_name $design(name)_$session_corner -cell_name $design(name) \
  $place_dir/$design(name)_$session_corner.lib
if {$session_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $place_dir/$design(name).lef

  # TopMetal1 holds only the supply pins, which the top's straps cover
  # exactly, so its blanket obstruction is taken out of the view
  set lef [open $place_dir/$design(name).lef r]
  set text [read $lef]
  close $lef
  set obs [string first "\n  OBS" $text]
  set head [string range $text 0 $obs-1]
  set tail [string range $text $obs end]
  regsub [format {\n\s*LAYER %s ;\n\s*RECT [^\n]*;} $route(grid_top)] $tail "" tail
  set text $head$tail
  set lef [open $place_dir/$design(name).lef w]
  puts -nonewline $lef $text
  close $lef
  file copy -force $fp_dir/outline.tcl $place_dir/$design(name)_outline.tcl
}
stage_timer $build_dir/stage_times.rpt abstract_$session_corner $start
