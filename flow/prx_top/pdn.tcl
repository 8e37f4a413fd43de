# -----------------------------------------------------------------------------
# prx_top/pdn.tcl  Top supply grid joined to the partitions' straps
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

load_stage $fp_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# TopMetal1 straps on the partitions' positions
# -----------------------------------------------------------------------------
# The first ground strap of the westmost partition fixes the offset, and the
# partitions stand whole pitches apart, so every copy's pins are covered
set parts [insts_of_master $fp(part_master)]
set first_strap 1e9
foreach part $parts {
  set master [$part getMaster]
  foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $route(grid_top)} {
        lassign [$part getLocation] x y
        set centre [um [expr {$x + ([$box xMin] + [$box xMax]) / 2}]]
        set first_strap [expr {min($first_strap, $centre)}]
      }
    }
  }
}
set core_x [um [[[block] getCoreArea] xMin]]
set tm1_offset [expr {fmod($first_strap - $core_x, $outline(tm1_pitch))}]
puts [format "grid: TopMetal1 pitch %.3f um, offset %.3f um" $outline(tm1_pitch) $tm1_offset]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $route(grid_top)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $pdn(m5_width) \
  -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer $route(grid_top) -width $pdn(tm1_width) \
  -pitch $outline(tm1_pitch) -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $route(grid_top)]
add_pdn_connect -grid core -layers [list Metal5 $route(grid_top)]

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------
set memory_cells {}
foreach pattern [list $fp(result_master) $fp(history_master)] {
  lappend memory_cells [string map {* .*} $pattern]
}
define_pdn_grid -name memories -macro -cells $memory_cells -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $pdn(sram_m5_width) \
  -pitch $pdn(sram_m5_pitch) -offset $pdn(sram_m5_offset)
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $route(grid_top)]

pdngen

# -----------------------------------------------------------------------------
# Partition pins joined to the top straps
# -----------------------------------------------------------------------------
# A partition blocks TopMetal1, so the core straps stop 3.28 um short of it at
# both ends and its pins touch nothing. Each pin is drawn again at the top,
# one halo longer at each end, to reach the strip straps to the north and the
# AFE band straps to the south.
set grid_layer [[ord::get_db_tech] findLayer $route(grid_top)]
set halo [dbu $fp(halo)]
set bridges 0
foreach part $parts {
  set part_box [$part getBBox]
  set reach_south [expr {[$part_box yMin] - $halo}]
  set reach_north [expr {[$part_box yMax] + $halo}]
  lassign [$part getLocation] part_x part_y
  foreach net_name {VDD VSS} {
    set swire [lindex [[[block] findNet $net_name] getSWires] 0]
    foreach mpin [[[$part getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $grid_layer || [$box yMax] - [$box yMin] < [$part_box dy] / 2} {
          continue
        }
        odb::dbSBox_create $swire $grid_layer [expr {$part_x + [$box xMin]}] $reach_south \
          [expr {$part_x + [$box xMax]}] $reach_north STRIPE
        incr bridges
      }
    }
  }
}
puts "grid: $bridges partition pins joined on $route(grid_top)"

save_stage $fp_dir pdn
stage_timer $build_dir/stage_times.rpt pdn $start
