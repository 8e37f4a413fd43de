# -----------------------------------------------------------------------------
# prx_part/setup.tcl  Partition session setup
# -----------------------------------------------------------------------------

set level prx_part
source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

set fp_dir    $build_dir/floorplan
set place_dir $build_dir/place
file mkdir $fp_dir $place_dir
