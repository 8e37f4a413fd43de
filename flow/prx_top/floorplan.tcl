# -----------------------------------------------------------------------------
# prx_top/floorplan.tcl  Top die, partitions, memories, pins and scan swap
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

load_netlist
read_constraints $sdc_file
set db [ord::get_db]

proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
set parts [sort_by_name [insts_of_master $fp(part_master)]]
set part_w  $outline(width)
set part_h  $outline(height)
set channel $outline(channel)
set part_step [expr {$part_w + $channel}]

lassign $fp(core_space) space_b space_t space_l space_r
set side   [snap_up $fp(side_space) $kit(site_x)]
set part_y [snap_up $fp(south_space) 0.42]
set die_w  [expr {2 * $side + [llength $parts] * $part_w + ([llength $parts] - 1) * $channel}]
# The strip holds a result memory and the history memory above it
set results [sort_by_name [insts_of_master $fp(result_master)]]
set history [lindex [insts_of_master $fp(history_master)] 0]
set result_h  [um [[[lindex $results 0] getMaster] getHeight]]
set history_h [um [[$history getMaster] getHeight]]
set strip [expr {max($fp(strip), $fp(result_gap) + $result_h + $fp(history_gap) + $history_h + $fp(halo) + $space_t)}]
set core_h [snap_up [expr {$part_y + $part_h + $strip - $space_b - $space_t}] $kit(row_y)]
set die_h  [expr {$core_h + $space_b + $space_t}]
puts [format "floorplan: %.2f x %.2f um die, partitions %.2f um apart, strip %.1f um" \
  $die_w $die_h $part_step $strip]

initialize_floorplan -site $kit(site) \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $space_l $space_b [expr {$die_w - $space_r}] [expr {$die_h - $space_t}]]
source $flow_dir/common/tracks.tcl

# -----------------------------------------------------------------------------
# Partitions and memories
# -----------------------------------------------------------------------------
set part_x {}
foreach part $parts {
  set x [expr {$side + [llength $part_x] * $part_step}]
  place_macro -macro_name [$part getName] -location [list $x $part_y] -orientation R0 -exact
  $part setPlacementStatus LOCKED
  lappend part_x $x
}

proc on_row {y} {
  global space_b kit
  return [expr {$space_b + [snap_up [expr {$y - $space_b}] $kit(row_y)]}]
}

set result_y [on_row [expr {$part_y + $part_h + $fp(result_gap)}]]
set centre_index 0
set index 0
foreach result $results x $part_x {
  set result_x [snap_up [expr {$x + $fp(result_x)}] $kit(site_x)]
  place_macro -macro_name [$result getName] -location [list $result_x $result_y] -orientation $fp(orient) -exact
  $result setPlacementStatus LOCKED
  set centre [expr {$result_x + [um [[$result getMaster] getWidth]] / 2.0}]
  if {abs($centre - $die_w / 2.0) < abs([lindex $part_x $centre_index] + $fp(result_x) - $die_w / 2.0)} {
    set centre_index $index
  }
  incr index
}

set history_x [snap_up [expr {[lindex $part_x $centre_index] + $fp(result_x)}] $kit(site_x)]
set history_y [expr {[on_row [expr {$die_h - $space_t - $fp(halo) - $history_h}]] - $kit(row_y)}]
place_macro -macro_name [$history getName] -location [list $history_x $history_y] -orientation $fp(orient) -exact
$history setPlacementStatus LOCKED

# Slivers beside and between the partitions hold no rows
cut_rows -halo_width_x $fp(halo) -halo_width_y $fp(halo) -row_min_width $fp(row_min_width)

# AFE band rows
# The halo takes every row under the partitions, so the band between the
# south edge and the partitions gets its rows back for the AFE port buffers
set site [[lindex [[block] getRows] 0] getSite]
set core [[block] getCoreArea]
set band_sites [expr {int(round([um [expr {[$core xMax] - [$core xMin]}]] / $kit(site_x)))}]
set band_rows [expr {int(floor(($part_y - $fp(afe_band_gap) - $space_b) / $kit(row_y) + 1e-6))}]
for {set row 0} {$row < $band_rows} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create [block] AFE_ROW_$row $site [$core xMin] [dbu [expr {$space_b + $row * $kit(row_y)}]] \
    $orient HORIZONTAL $band_sites [dbu $kit(site_x)]
}
puts [format "floorplan: %d rows in the AFE band" $band_rows]

# -----------------------------------------------------------------------------
# AFE pins
# -----------------------------------------------------------------------------
set part_master [$db findMaster $fp(part_master)]
set pin_size [list 0.20 0.80]

proc part_pin_x {part_index bit} {
  global part_master part_x pins
  set box [[$part_master findMTerm "$pins(afe_port)\[$bit\]"] getBBox]
  return [expr {[lindex $part_x $part_index] + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}

# Electrode 32p (p = 1 to 3) sits in the channel west of partition p and
# feeds both neighbours. The others lie under their partition's own pins.
set afe_pitch [expr {[part_pin_x 0 1] - [part_pin_x 0 0]}]
set last_part [expr {[llength $parts] - 1}]
set electrodes [expr {[llength $parts] * $pins(part_words) + 1}]
for {set electrode 0} {$electrode < $electrodes} {incr electrode} {
  set part_index [expr {min($electrode / $pins(part_words), $last_part)}]
  set word [expr {$electrode - $part_index * $pins(part_words)}]
  for {set bit 0} {$bit < $pins(afe_word)} {incr bit} {
    set port_bit [expr {$electrode * $pins(afe_word) + $bit}]
    if {$word == 0 && $part_index > 0} {
      set channel_mid [expr {[lindex $part_x $part_index] - $channel / 2.0}]
      set x [snap_down [expr {$channel_mid + ($bit - ($pins(afe_word) - 1) / 2.0) * $afe_pitch}] $kit(site_x)]
    } else {
      set x [part_pin_x $part_index [expr {$word * $pins(afe_word) + $bit}]]
    }
    place_pin -pin_name "$pins(afe_port)\[$port_bit\]" -layer $pins(layer) \
      -location [list $x 0.4] -pin_size $pin_size
  }
}

# Other south pins beside the electrode pins of the channel nearest the
# centre, whose neighbours run the sequencer
set centre_part [expr {[llength $parts] / 2}]
set channel_mid [expr {[lindex $part_x $centre_part] - $channel / 2.0}]
set x [snap_down [expr {$channel_mid + ($pins(afe_word) + 1) / 2.0 * $afe_pitch}] $kit(site_x)]
foreach port $pins(south_extra) {
  foreach bit [port_bits $port] {
    if {$x > [lindex $part_x $centre_part] - 1.0} {
      error "no room for $bit in the channel west of partition $centre_part"
    }
    place_pin -pin_name $bit -layer $pins(layer) -location [list $x 0.4] -pin_size $pin_size
    set x [expr {$x + $afe_pitch}]
  }
}

# -----------------------------------------------------------------------------
# North pins
# -----------------------------------------------------------------------------
set north_bits {}
foreach port $pins(north_order) {
  lappend north_bits {*}[port_bits $port]
}
set placed [concat [port_bits $pins(afe_port)] $north_bits]
foreach port $pins(south_extra) {
  lappend placed {*}[port_bits $port]
}
foreach bterm [[block] getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place in the pin lists"
  }
}
set north_first [snap_down [expr {($die_w - [llength $north_bits] * $pins(north_pitch)) / 2.0}] $kit(site_x)]
set index 0
foreach bit $north_bits {
  set x [expr {$north_first + $index * $pins(north_pitch)}]
  place_pin -pin_name $bit -layer $pins(layer) -location [list $x [expr {$die_h - 0.4}]] -pin_size $pin_size
  incr index
}

# -----------------------------------------------------------------------------
# Scan swap and save
# -----------------------------------------------------------------------------
source $flow_dir/scan/swap.tcl

report_utilization $fp_dir/utilization.rpt
save_stage $fp_dir floorplan
stage_timer $build_dir/stage_times.rpt floorplan $start
