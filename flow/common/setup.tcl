# -----------------------------------------------------------------------------
# common/setup.tcl  Settings, libraries and design for one session
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/config/common.tcl
source $flow_dir/config/scan.tcl
foreach stage {floorplan grid place clock route} {
  source $flow_dir/config/${level}_$stage.tcl
}
source $flow_dir/common/procs.tcl
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

set_thread_count [env_or NUM_THREADS $run(threads)]

# Folders and inputs from make
set build_dir   [env_or BUILD_DIR  build/$level]
set views_dir   [env_or VIEWS_DIR  build/prx_part/place]
set grade       [env_or GRADE      $run(grade)]
set sdc_file    [env_or SDC_FILE   [mode_sdc $level func_a]]
set netlist     [env_or NETLIST    build/$level/synth/$level.v]
set session_corner [env_or CORNER slow]
