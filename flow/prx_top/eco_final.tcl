# -----------------------------------------------------------------------------
# prx_top/eco_final.tcl  ECO top final database and its checks
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

read_physical
read_def $eco_dir/spliced.def

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -report_file_name $final_dir/placement.rpt
check_antennas -report_file $final_dir/antenna.rpt
drt::check_drc -output_file $final_dir/drc.rpt
report_utilization $final_dir/utilization.rpt

save_stage $final_dir $design(name)
stage_timer $build_dir/stage_times.rpt eco_final $start
