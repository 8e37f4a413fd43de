# -----------------------------------------------------------------------------
# prx_top/views.tcl  Top LEF and timing view for one corner
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

set view_dir [env_or VIEW_DIR $build_dir/views]
set mode     [env_or MODE func_a]
if {$mode eq "func_a"} {
  set model_name $design(name)_$session_corner
  set model_dir  $view_dir
} else {
  set model_name $design(name)_${mode}_$session_corner
  set model_dir  $view_dir/modes
}
file mkdir $model_dir

load_stage $final_dir/$design(name).odb

# Mode constraints without set_driving_cell
set view_sdc_file $model_dir/view_${mode}_$session_corner.sdc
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
if {$session_corner eq "slow" && $mode eq "func_a"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design(name).lef
}
stage_timer $build_dir/stage_times.rpt views_${mode}_$session_corner $start
