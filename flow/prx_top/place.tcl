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

foreach name $place(entry_resized) {
  replace_cell $name $place(entry_cell)
}
foreach pattern $place(kept) {
  set_dont_touch [get_cells $pattern]
}

# -----------------------------------------------------------------------------
# Clock entry
# -----------------------------------------------------------------------------
# The cells are fixed before global placement, so that the rest is placed
# around them
set pin_box [[[block] findBTerm $place(entry_port)] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nearest {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach {edge direction} [list [$box xMin] 1 [$box xMax] -1] {
    set distance [expr {abs($edge - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $edge $direction [$box yMin] [expr {[$box yMin] < $pin_y ? -1 : 1}]]
    }
  }
}
lassign $nearest distance entry_x direction entry_y row_step
set orient_at {}
foreach row [[block] getRows] {
  dict set orient_at [[$row getBBox] yMin] [$row getOrient]
}
set y $entry_y
foreach names $place(entry_rows) {
  set x $entry_x
  foreach name $names {
    if {[string is double -strict $name]} {
      set x [expr {$x + $direction * [dbu $name]}]
      continue
    }
    set inst [[block] findInst $name]
    set width [[$inst getMaster] getWidth]
    $inst setOrient [dict get $orient_at $y]
    $inst setLocation [expr {$direction > 0 ? $x : $x - $width}] $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $direction * $width}]
  }
  set y [expr {$y + $row_step * [dbu $kit(row_y)]}]
}
puts [format "placement: clock entry at %.2f %.2f um, %.1f um from the %s pin" \
  [um $entry_x] [um $entry_y] [um $distance] $place(entry_port)]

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
# AFE port buffers
# -----------------------------------------------------------------------------
# Each AFE input gets one buffer in the band below the partitions, right above
# its pin, placed before global placement and held there. Both nets of a
# buffer are left alone by repair, so that no later buffer lands in the strip
# and no net crosses a partition.
set buffer_master [[ord::get_db] findMaster $pins(afe_buffer)]
set buffer_width [$buffer_master getWidth]
set site_width [dbu $kit(site_x)]
set core [[block] getCoreArea]
set band_rows {}
foreach row [[block] getRows] {
  if {[[$row getBBox] yMax] <= [[[lindex [insts_of_master $fp(part_master)] 0] getBBox] yMin]} {
    lappend band_rows [list [[$row getBBox] yMin] [$row getOrient] [$core xMin]]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]

set afe_ports {}
foreach bit [port_bits $pins(afe_port)] {
  set bterm [[block] findBTerm $bit]
  set box [$bterm getBBox]
  lappend afe_ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}

set buffered 0
set worst_shift 0
set taken [dict create]
for {set index 0} {$index < [llength $band_rows]} {incr index} {
  dict set taken $index {}
}
foreach pair [lsort -integer -index 0 $afe_ports] {
  lassign $pair pin_x bterm
  set wanted [expr {[$core xMin] + ($pin_x - $buffer_width / 2 - [$core xMin]) / $site_width * $site_width}]
  set wanted [expr {min(max($wanted, [$core xMin]), [$core xMax] - $buffer_width)}]
  set best {}
  set index 0
  foreach row $band_rows {
    set x [expr {max($wanted, [lindex $row 2])}]
    if {$x + $buffer_width <= [$core xMax] && ($best eq "" || $x - $wanted < [lindex $best 0])} {
      set best [list [expr {$x - $wanted}] $index $x]
    }
    incr index
  }
  if {$best eq ""} {
    error "no room in the AFE band for a buffer on [$bterm getName]"
  }
  lassign $best shift index x
  lassign [lindex $band_rows $index] y orient

  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create [block] $buffer_master ${name}_buffer]
  set buffered_net [odb::dbNet_create [block] ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered_net
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $port_net setDoNotTouch 1
  $buffered_net setDoNotTouch 1
  lset band_rows $index 2 [expr {$x + $buffer_width}]
  dict lappend taken $index $x
  set worst_shift [expr {max($worst_shift, $shift)}]
  incr buffered
}
global_connect
puts [format "placement: %d AFE port buffers, at most %.2f um from their pins" $buffered [um $worst_shift]]

# The rest of the band is blocked. Scan lockups and repair cells placed there
# would wire the partitions' north pins across the partitions.
set row_height [dbu $kit(row_y)]
set gaps 0
set index 0
foreach row $band_rows {
  set y [lindex $row 0]
  set x [$core xMin]
  foreach start [lsort -integer [dict get $taken $index]] {
    if {$start > $x} {
      odb::dbBlockage_create [block] $x $y $start [expr {$y + $row_height}]
      incr gaps
    }
    set x [expr {$start + $buffer_width}]
  }
  if {$x < [$core xMax]} {
    odb::dbBlockage_create [block] $x $y [$core xMax] [expr {$y + $row_height}]
    incr gaps
  }
  incr index
}
puts "placement: $gaps gaps in the AFE band blocked"

# -----------------------------------------------------------------------------
# North port buffers
# -----------------------------------------------------------------------------
# Every other signal port that reaches logic directly gets one buffer, which
# global placement puts beside its pin. The buffers are kept from the
# repairs, which would otherwise take most of them out again. The clock
# ports feed the hand-placed clock entry and are left as they are.
proc buffered_already {bterm} {
  set net [$bterm getNet]
  set others [$net getITerms]
  if {[llength $others] != 1} {
    return 0
  }
  set master [[[lindex $others 0] getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_buf_} [$master getName]]}]
}

# One buffer between a port and its logic, beside the pin. Cells of the
# clock entry are kept as they are, so their pins are moved with their
# keep lifted for that moment alone.
proc port_buffer {bterm master core} {
  global kit
  set net [$bterm getNet]
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create [block] $master ${stem}_port_buffer]
  set inner [odb::dbNet_create [block] ${stem}_port_net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $kept
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min([$box yMin], [$core yMax] - [dbu $kit(row_y)])}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set north_master [[ord::get_db] findMaster $pins(port_buffer)]
set north_buffers 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set skipped [port_matches $name $pins(port_buffer_skip)]
  if {![port_matches $name $pins(port_buffer_kept)]} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        set skipped 1
      }
    }
  }
  if {$skipped || [buffered_already $bterm]} {
    continue
  }
  port_buffer $bterm $north_master $core
  incr north_buffers
}
global_connect
puts "placement: $north_buffers north port buffers"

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

# The stitch wires each scan_in port to the head of its chain, so these
# ports get their buffers now
set scan_buffers 0
foreach bterm [[block] getBTerms] {
  if {[string match $scan(in_port)* [$bterm getName]] && ![buffered_already $bterm]} {
    port_buffer $bterm $north_master $core
    incr scan_buffers
  }
}
global_connect
puts "placement: $scan_buffers scan_in port buffers"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
puts "placement: [place_spares $spare(groups) $spare(mix) $spare(share)] spare cells"
global_connect

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# Each constant input gets a tie cell of its own beside it. One tie cell for
# all the BIST inputs along an SRAM's edge was too slow for their slew limit.
# Synthesis buffers a constant of many loads, so those buffers are taken out
# first, and their loads joined to the tie cell's net.
proc constant_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      return $inst
    }
  }
  return ""
}

set ties {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set constant_buffers 0
foreach inst $ties {
  foreach out [$inst getITerms] {
    set tie_net [$out getNet]
    if {![$out isOutputSignal] || $tie_net eq "NULL"} {
      continue
    }
    while {[set buffer [constant_buffer $tie_net]] ne ""} {
      set buffered_net [[$buffer findITerm X] getNet]
      if {$buffered_net eq "NULL" || [llength [$buffered_net getBTerms]] > 0} {
        break
      }
      foreach sink [$buffered_net getITerms] {
        if {[$sink isInputSignal]} {
          set load [$sink getInst]
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $sink disconnect
          $sink connect $tie_net
          $load setDoNotTouch $kept
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered_net
      incr constant_buffers
    }
  }
}
puts "placement: $constant_buffers buffers taken off constant nets"
repair_tie_fanout -separation $place(tie_separation) -dont_touch_loads sg13g2_tielo/L_LO
repair_tie_fanout -separation $place(tie_separation) -dont_touch_loads sg13g2_tiehi/L_HI
foreach {master output} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  puts "placement: [share_ties $master $output $tie(loads) $tie(span)] $master cells removed by sharing"
}
global_connect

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
puts "placement: [fix_spares] spare cells fixed"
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
