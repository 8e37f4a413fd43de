# -----------------------------------------------------------------------------
# common/picture.tcl  PNG of a saved DEF for the review
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/config/common.tcl
source $flow_dir/config/${level}_floorplan.tcl
source $flow_dir/common/procs.tcl
set views_dir [env_or VIEWS_DIR build/prx_part/place]

read_physical
read_def $::env(DEF)

set width [env_or WIDTH 1600]
save_image -width $width $::env(PNG)
