# -----------------------------------------------------------------------------
# prx_top/place.tcl  Top placement, scan stitch through partitions
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/scan/stitch.tcl
set start [clock milliseconds]

load_stage $fp_dir/pdn.odb
read_constraints $sdc_file
apply_ocv
set_routing_layers -signal $route(place_min)-$route(signal_max)

foreach pattern $place(kept) {
  set_dont_touch [get_cells $pattern]
}

# Channels between SRAMs stacked in the strip carry its signals across the
# centre, so no cell is placed in them or at their mouths
set srams [insts_of_master RM_IHPSG13_*]
set mouth [dbu $place(mouth)]
foreach lower $srams {
  set low [$lower getBBox]
  foreach upper $srams {
    set high [$upper getBBox]
    set x0 [expr {max([$low xMin], [$high xMin])}]
    set x1 [expr {min([$low xMax], [$high xMax])}]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {$x1 > $x0 && $gap > 0 && $gap < [dbu $place(channel_max)]} {
      odb::dbBlockage_create [block] [expr {$x0 - $mouth}] [$low yMax] [expr {$x1 + $mouth}] [$high yMin]
      puts [format "placement: channel of %.1f um kept free above %s" [um $gap] [$lower getName]]
    }
  }
}

# The wires of an SRAM's south pins leave the slot above its partition at
# both ends, so the ends hold no cells either
foreach sram $srams {
  set box [$sram getBBox]
  foreach part [insts_of_master $fp(part_master)] {
    set below [$part getBBox]
    set gap [expr {[$box yMin] - [$below yMax]}]
    if {[$box xMin] >= [$below xMin] && [$box xMax] <= [$below xMax] && $gap > 0 && $gap < [dbu $place(channel_max)]} {
      foreach edge [list [$box xMin] [$box xMax]] {
        odb::dbBlockage_create [block] [expr {$edge - $mouth}] [$below yMax] [expr {$edge + $mouth}] [$box yMin]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set step [clock milliseconds]
set held [hold_macro_registers RM_IHPSG13_* [expr {$fp(halo) + 2.0}]]
global_placement -timing_driven -density $place(density) -random_seed $run(seed)
free_macro_registers $held
stage_timer $build_dir/stage_times.rpt global_place $step

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set parts {}
foreach part [insts_of_master $fp(part_master)] {
  lappend parts [list [lindex [$part getLocation] 0] $part]
}
set parts_west_to_east {}
foreach pair [lsort -integer -index 0 $parts] {
  lappend parts_west_to_east [lindex $pair 1]
}
scan_build_chains $parts_west_to_east $place_dir/scan_chains.rpt

# -----------------------------------------------------------------------------
# Repair and legalize
# -----------------------------------------------------------------------------
# Short nets from a port straight to partition pins keep their one wire. No
# row lies beside the partitions' south pins, so a buffer there would stand
# in the strip and its wires would cross a partition twice.
set straight 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set xs [list [$box xMin] [$box xMax]]
  set ys [list [$box yMin] [$box yMax]]
  set blocks_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$blocks_only && $span <= $place(straight_span)} {
    $net setDoNotTouch 1
    incr straight
  }
}
puts "placement: $straight port nets wired straight to partitions"

set step [clock milliseconds]
estimate_parasitics -placement
repair_design -max_wire_length $place(max_wire)
detailed_placement
stage_timer $build_dir/stage_times.rpt repair_design $step

# Timing as the netlist and floorplan give it, before any timing repair
estimate_parasitics -placement
report_placed_timing $place_dir func_a _design

if {$place(repair_timing)} {
  set step [clock milliseconds]
  repair_timing -setup
  detailed_placement
  stage_timer $build_dir/stage_times.rpt repair_timing $step
}
check_placement

report_utilization $place_dir/utilization.rpt
save_stage $place_dir place

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_placed_timing $place_dir func_a
stage_timer $build_dir/stage_times.rpt place $start
