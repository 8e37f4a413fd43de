# -----------------------------------------------------------------------------
# prx_part/setup.tcl  Partition session setup
# -----------------------------------------------------------------------------

set level prx_part
source [file dirname [file dirname [file normalize [info script]]]]/common/setup.tcl

set fp_dir    $build_dir/floorplan
set place_dir $build_dir/place
set clock_dir $build_dir/clock
set route_dir $build_dir/route
set eco_dir   $build_dir/eco
set final_dir $build_dir/final
file mkdir $fp_dir $place_dir $clock_dir $route_dir $eco_dir $final_dir
