# -----------------------------------------------------------------------------
# prx_top/views.tcl  Top LEF and timing view for one corner
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

# A hand-off model of a grade is named by make (VIEW_NAME) and written to
# VIEW_DIR, from that grade's mode SDC (GRADE)
set view_dir  [env_or VIEW_DIR $build_dir/views]
set mode      [env_or MODE func_a]
set view_name [env_or VIEW_NAME ""]
set view_tag  ${mode}_$session_corner
if {$view_name ne ""} {
  set model_name $view_name
  set model_dir  $view_dir
  set view_tag   ${grade}_$view_tag
} elseif {$mode eq "func_a"} {
  set model_name $design(name)_$session_corner
  set model_dir  $view_dir
} else {
  set model_name $design(name)_${mode}_$session_corner
  set model_dir  $view_dir/modes
}
file mkdir $model_dir

load_stage $final_dir/$design(name).odb

# Mode constraints without set_driving_cell
set view_sdc_file $model_dir/view_$view_tag.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [sdc_text [mode_sdc $design(name) $mode]] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $view_sdc

set ::clock_tree_built 1
read_constraints $view_sdc_file
extract_wires $model_dir/$model_name.spef

# Timing view
write_timing_model -library_name $model_name -cell_name $design(name) $model_dir/$model_name.lib

# Abstract
if {$session_corner eq "slow" && $mode eq "func_a" && $view_name eq ""} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design(name).lef
}
stage_timer $build_dir/stage_times.rpt views_$view_tag $start
