# -----------------------------------------------------------------------------
# prx_part/abstract.tcl  Partition LEF and timing view for one corner
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

# Placed views let the top start early, routed ones are handed off
set view_source [env_or VIEW_SOURCE $place_dir/place.odb]
set view_dir    [env_or VIEW_DIR $place_dir]
file mkdir $view_dir

# The func_a view at the layout's grade is the one the top is laid out and
# signed off on. Hand-off models of every grade and mode are named by make
# (VIEW_NAME) and written from that grade's mode SDC (GRADE).
set mode      [env_or MODE func_a]
set view_name [env_or VIEW_NAME ""]
set view_tag  ${mode}_$session_corner
if {$view_name ne ""} {
  set model_name $view_name
  set view_tag   ${grade}_$view_tag
} elseif {$mode eq "func_a"} {
  set model_name $design(name)_$session_corner
} else {
  error "abstract: a view of mode $mode is a hand-off model and needs VIEW_NAME"
}
set model_dir   $view_dir
set layout_view [expr {$view_name eq ""}]

load_stage $view_source


set routed 0
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The views are written without set_driving_cell, which would count the
# clock port's driver into every arc and name the slow library at all corners
set view_sdc_file $model_dir/view_$view_tag.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [sdc_text [mode_sdc $design(name) $mode]] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc

# A routed partition has its tree, whose latency the top balances against
if {$routed} {
  set ::clock_tree_built 1
  read_constraints $view_sdc_file
  extract_wires $model_dir/$model_name.spef
} else {
  read_constraints $view_sdc_file
  estimate_parasitics -placement
}

# The registers' clock latency, which the top's tree balances its own
# registers against. Spare registers have no clock and are left out.
if {$routed && $layout_view} {
  set latencies {}
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
  }
  set latencies [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set clock_file [open $view_dir/$design(name)_clock_$session_corner.tcl w]
  puts $clock_file [format "set part_clock(%s) {%.4f %.4f %.4f}" $session_corner \
    $mean [lindex $latencies 0] [lindex $latencies end]]
  close $clock_file
}

write_timing_model -library_name $model_name -cell_name $design(name) $model_dir/$model_name.lib
if {$session_corner eq "slow" && $layout_view} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design(name).lef

  # TopMetal1 holds only the supply pins, which the top's straps cover
  # exactly, so its blanket obstruction is taken out of the view
  set lef [open $view_dir/$design(name).lef r]
  set text [read $lef]
  close $lef
  set obs [string first "\n  OBS" $text]
  set head [string range $text 0 $obs-1]
  set tail [string range $text $obs end]
  regsub [format {\n\s*LAYER %s ;\n\s*RECT [^\n]*;} $route(grid_top)] $tail "" tail
  set text $head$tail
  set lef [open $view_dir/$design(name).lef w]
  puts -nonewline $lef $text
  close $lef
  file copy -force $fp_dir/outline.tcl $view_dir/$design(name)_outline.tcl
}
stage_timer $build_dir/stage_times.rpt [expr {$routed ? "views" : "abstract"}]_$view_tag $start
