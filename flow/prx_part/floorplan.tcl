# -----------------------------------------------------------------------------
# prx_part/floorplan.tcl  Partition die, banks, pins and scan swap
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
set start [clock milliseconds]

load_netlist
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Die size
# -----------------------------------------------------------------------------
set db [ord::get_db]
set area [area_summary]
set scan_growth 0.0
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  set twin [$db findMaster [dict get $scan(swap) [$master getName]]]
  set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
}
set placed_area [expr {[dict get $area cells] + $scan_growth + $fp(place_growth) + [dict get $area macros]}]

lassign $fp(nominal) nominal_w nominal_h
lassign $fp(core_space) space_b space_t space_l space_r
set aspect [expr {$nominal_h / $nominal_w}]
set core_w [expr {sqrt($placed_area / $fp(utilization) / $aspect)}]
set core_h [expr {$core_w * $aspect}]

# Least core that holds the banks, the column and the bands
set banks [insts_of_master $fp(bank_master)]
set bank_master [[lindex $banks 0] getMaster]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set least_w [expr {$fp(halo) + $bank_w + $fp(halo) + $fp(column_min)}]
set least_h [expr {$fp(capture_band) + 3 * $bank_h + 2 * $fp(band_min) + $fp(halo)}]
if {$core_w < $least_w || $core_h < $least_h} {
  puts "floorplan: the cells need a smaller core than the banks allow, so the core is held at its least size"
  set core_w [expr {max($core_w, $least_w)}]
  set core_h [expr {max($core_h, $least_h)}]
}
set core_w [snap_up $core_w $kit(site_x)]
set core_h [snap_up $core_h $kit(row_y)]
set die_w [expr {$core_w + $space_l + $space_r}]
set die_h [expr {$core_h + $space_b + $space_t}]
puts [format "floorplan: %.2f x %.2f um die for %.0f um2 at %.0f %%" \
  $die_w $die_h $placed_area [expr {100 * $fp(utilization)}]]

# A released outline is held, since the chip's floorplan takes the block
# as it stands, and the starting utilization then follows the cells
if {$fp(outline) ne ""} {
  lassign $fp(outline) die_w die_h
  set held_core [expr {($die_w - $space_l - $space_r) * ($die_h - $space_b - $space_t)}]
  if {$held_core < $least_w * $least_h} {
    error "the held outline $fp(outline) is smaller than the banks allow"
  }
  puts [format "floorplan: outline held at %.2f x %.2f um, %.1f %% of its core" \
    $die_w $die_h [expr {100 * $placed_area / $held_core}]]
}

# Partition spacing at the top in whole TopMetal1 pitches
set tm1_pitch 0
for {set channel [snap_down $fp(channel_max) $kit(site_x)]} {$channel >= $fp(channel_min)} \
    {set channel [expr {$channel - $kit(site_x)}]} {
  set spacing_nm [expr {round(1000 * ($die_w + $channel))}]
  set count [expr {round($spacing_nm / 1000.0 / $fp(tm1_pitch))}]
  if {$spacing_nm % $count == 0 && ($spacing_nm / $count) % 5 == 0} {
    set tm1_pitch [expr {$spacing_nm / $count / 1000.0}]
    break
  }
}
if {$tm1_pitch == 0} {
  error "no channel from $fp(channel_min) to $fp(channel_max) um fits whole TopMetal1 pitches"
}
set outline [open $fp_dir/outline.tcl w]
puts $outline [format "set outline(width)      %.3f" $die_w]
puts $outline [format "set outline(height)     %.3f" $die_h]
puts $outline [format "set outline(channel)    %.3f" $channel]
puts $outline [format "set outline(tm1_pitch)  %.3f" $tm1_pitch]
puts $outline [format "set outline(tm1_offset) %.3f" $fp(tm1_offset)]
close $outline

initialize_floorplan -site $kit(site) \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $space_l $space_b [expr {$die_w - $space_r}] [expr {$die_h - $space_t}]]
source $flow_dir/common/tracks.tcl

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
set bank_x [snap_up [expr {$space_l + $fp(halo)}] $kit(site_x)]
set row_base $space_b

proc on_row {y} {
  global row_base kit
  return [expr {$row_base + [snap_up [expr {$y - $row_base}] $kit(row_y)]}]
}

set w0_y  [on_row [expr {max($fp(capture_band), $fp(afe_keepout))}]]
set acc_y [expr {[on_row [expr {$die_h - $space_t - $fp(halo) - $bank_h}]] - $kit(row_y)}]
set free  [expr {$acc_y - ($w0_y + $bank_h) - $bank_h}]
set w1_y  [on_row [expr {$w0_y + $bank_h + $fp(lane_share) * $free}]]

foreach {key y} [list bank_w0 $w0_y bank_w1 $w1_y bank_acc $acc_y] {
  lassign $fp($key) pattern orient
  set inst [pick_by_name $banks $pattern]
  place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}
cut_rows -halo_width_x $fp(halo) -halo_width_y $fp(halo)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_size [list 0.20 0.80]
set track $kit(site_x)

# AFE words along the south edge, word 0 at the west end
set afe_bits [port_bits $pins(afe_port)]
set afe_span [expr {[llength $afe_bits] * $pins(afe_pitch)}]
set afe_first [snap_down [expr {($die_w - $afe_span + $pins(afe_pitch)) / 2.0}] $track]
set index 0
foreach bit $afe_bits {
  set x [expr {$afe_first + $index * $pins(afe_pitch)}]
  place_pin -pin_name $bit -layer $pins(layer) -location [list $x 0.4] -pin_size $pin_size
  incr index
}

# All other ports on the north edge above the free column
set north_bits {}
foreach port $pins(north_order) {
  lappend north_bits {*}[port_bits $port]
}
set placed [concat $afe_bits $north_bits]
foreach bterm [[block] getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place in pins(north_order)"
  }
}
set column_w [expr {$die_w - $space_r - ($bank_x + $bank_w + $fp(halo))}]
set column_mid [expr {$die_w - $space_r - $column_w / 2.0}]
set north_room [expr {$column_w - 2 * $pins(column_margin)}]
set north_pitch [expr {min($pins(north_pitch), [snap_down [expr {$north_room / [llength $north_bits]}] $track])}]
if {$north_pitch < 2 * $track} {
  error "[llength $north_bits] north pins do not fit the column's $north_room um"
}

# clk is put at the middle of the column and the rest spread round it,
# as far as the column allows
set clock_index [lsearch -exact $north_bits $pins(clock_port)]
set north_span [expr {([llength $north_bits] - 1) * $north_pitch}]
set column_x0 [expr {$die_w - $space_r - $column_w + $pins(column_margin)}]
set column_x1 [expr {$die_w - $space_r - $pins(column_margin)}]
set north_first [expr {$column_mid - $clock_index * $north_pitch}]
set north_first [expr {min(max($north_first, $column_x0), $column_x1 - $north_span)}]
set north_first [snap_down $north_first $track]
set index 0
foreach bit $north_bits {
  set x [expr {$north_first + $index * $north_pitch}]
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
