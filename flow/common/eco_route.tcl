# -----------------------------------------------------------------------------
# common/eco_route.tcl  Route an ECO's nets with every other wire held
# -----------------------------------------------------------------------------

source $::env(LEVEL_SETUP)
set start [clock milliseconds]

set work_dir  $::env(ECO_WORK)
set guide_top [env_or ECO_GUIDE_TOP Metal4]

# The patched DEF, read into a scratch session: a database read back from
# its .odb stops the router here
read_physical
read_def $work_dir/patched.def

set touched {}
set in [open $work_dir/touched.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set touched $name 1
}
close $in

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------
# Every routed net that the edit did not touch becomes a special net with
# its shapes as fixed special wires. The router then routes the touched
# nets alone and can move no other wire, so the masks above the guides and
# every other net stay as released.
set tech [[ord::get_db] getTech]
set shape [odb::dbShape]
set held 0
set held_nets {}
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco_route: net [$net getName] has a via of the block's own"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held, [dict size $touched] touched"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal $route(place_min)-$guide_top
foreach {layer share} $route(adjustment) {
  if {$layer ne $route(signal_max)} {
    set_global_routing_layer_adjustment $layer $share
  }
}
global_route -verbose
detailed_route -bottom_routing_layer $route(signal_min) -top_routing_layer $guide_top \
  -droute_end_iter $route(end_iterations) -output_drc $work_dir/route_drc.rpt -verbose 1

# Only the touched nets are taken from here, and the held wires, some of
# odd width, cannot be written as special paths, so they are dropped
foreach net [[block] getNets] {
  if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $work_dir/routed.def
stage_timer $work_dir/stage_times.rpt eco_route $start
