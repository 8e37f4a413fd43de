# -----------------------------------------------------------------------------
# prx_top/route.tcl  Top global route, antennas, fill, detailed route
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
set start [clock milliseconds]

load_stage $clock_dir/clock.odb $clock(corners)
set ::clock_tree_built 1
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Diodes at the partitions
# -----------------------------------------------------------------------------
# A partition's view gives the gates and wires behind its pins only as
# figures, and the deck's checks can read them otherwise. A diode stands
# beside each input pin that a top cell drives, and beside each gate that
# a partition drives. Inputs wired straight from a port have only a few
# microns of top wire and no row nearby, so they get none.
set diode_master [[ord::get_db] findMaster $route(diode)]
set diodes 0
proc add_diode {net x y} {
  global diode_master diodes
  set diode [odb::dbInst_create [block] $diode_master partition_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [dbu $x] [dbu $y]
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach part [insts_of_master $fp(part_master)] {
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [um [$box xMin]] [um [$box yMin]]
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        add_diode $net [um $x] [um $y]
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "route: $diodes diodes at the partitions"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set step [clock milliseconds]
set_routing_layers -signal $route(place_min)-$route(signal_max)
foreach {layer share} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $route_dir/congestion.rpt -verbose
stage_timer $build_dir/stage_times.rpt global_route $step

estimate_parasitics -global_routing
report_corner_timing $route_dir/timing_global.rpt func_a

if {$route(repair_timing)} {
  set step [clock milliseconds]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $clock(setup_margin)
  repair_hold $sdc_file $clock(hold_margin) $clock(port_hold_margin) $data_clock
  detailed_placement
  global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corner_timing $route_dir/timing_repaired.rpt func_a
  stage_timer $build_dir/stage_times.rpt global_repair $step
}

# -----------------------------------------------------------------------------
# Antennas and fill
# -----------------------------------------------------------------------------
# Fill goes in ahead of the detailed route, so the router sees it. Decap
# cells are left out because they break M1.b.
set step [clock milliseconds]
global_route -start_incremental
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
global_route -end_incremental
check_antennas -report_file $route_dir/antenna_global.rpt
filler_placement $route(fill)
global_connect
check_placement
stage_timer $build_dir/stage_times.rpt antennas_fill $step

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set step [clock milliseconds]
detailed_route -bottom_routing_layer $route(signal_min) -top_routing_layer $route(signal_max) \
  -droute_end_iter $route(end_iterations) -output_drc $route_dir/drc.rpt -verbose 1
stage_timer $build_dir/stage_times.rpt detailed_route $step

check_antennas -report_file $route_dir/antenna.rpt
report_utilization $route_dir/utilization.rpt
save_stage $route_dir route
stage_timer $build_dir/stage_times.rpt route $start
