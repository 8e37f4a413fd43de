# -----------------------------------------------------------------------------
# prx_top/clock.tcl  Top clock trunk, H-tree, own tree and repair after it
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/prx_top/balance.tcl
source $views_dir/prx_part_clock_slow.tcl
set start [clock milliseconds]

load_stage $place_dir/place.odb $clock(corners)
read_constraints $sdc_file
set_routing_layers -signal $route(place_min)-$route(signal_max)
foreach {layer share} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}

# The structure below is measured as it grows, so the clocks are timed
# through it from the start
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Paths and chains
# -----------------------------------------------------------------------------
proc path_length {points} {
  set length 0.0
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# The point at a distance along a path of corners {x0 y0 x1 y1 ...}
proc along {points distance} {
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $index + 2 >= [llength $points]} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points 0 1]
}

# The rest of a path from a distance along it
proc tail_path {points distance} {
  set rest [along $points $distance]
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    set before [path_length [lrange $points 0 [expr {$index + 1}]]]
    if {$before > $distance} {
      lappend rest {*}[lrange $points $index [expr {$index + 1}]]
    }
  }
  return $rest
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [get_ports [$bterm getName]]
  }
  return $loads
}

# Buffers between a net's driver and its loads, spread evenly along a path
# from its start to its end. Each new buffer takes all loads of the last
# net, so a driver under dont_touch stays as it is.
proc chain {net_name cells points name} {
  set count [llength $cells]
  set length [path_length $points]
  set net [[block] findNet $net_name]
  set made {}
  set index 0
  foreach cell $cells {
    set distance [expr {$count > 1 ? $length * $index / ($count - 1) : 0.0}]
    set inst [insert_buffer -load_pins [net_loads $net] -buffer_cell $cell \
      -location [along $points $distance] -buffer_name $name -net_name $name]
    lappend made [get_full_name $inst]
    set net [[[[block] findInst [get_full_name $inst]] findITerm X] getNet]
    incr index
  }
  return $made
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net_name} {
  foreach iterm [[[block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The H-tree's long wires read about 0.4 ns slower by placement than
# once routed, so the structure is measured on global routes
proc update_timing {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# -----------------------------------------------------------------------------
# Partitions and their gates
# -----------------------------------------------------------------------------
# Each gate is found from its partition's clock pin, and the H-tree's root
# lies midway between the outer pins, at a height above the partitions
set gate_of {}
set pin_at {}
set part_top 0.0
foreach part [insts_of_master $fp(part_master)] {
  set iterm [$part findITerm $clock(part_pin)]
  set net_name [[$iterm getNet] getName]
  set gate [driver_of $net_name]
  if {$gate eq "" || ![string match $clock(part_gates) [$gate getName]]} {
    error "clock pin of [$part getName] is not driven by a partition gate"
  }
  dict set gate_of [$part getName] $gate
  dict set pin_at [$part getName] [centre [$iterm getBBox]]
  set part_top [expr {max($part_top, [um [[$part getBBox] yMax]])}]
}
set parts [lsort -real -index 1 [lmap {name point} $pin_at {list $name [lindex $point 0]}]]
set pin_xs [lmap pair $parts {lindex $pair 1}]
set centre_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2.0}]
set root_y [expr {$part_top + $clock(htree_height)}]

# The SRAMs at the centre leave only a narrow channel there, which the
# strip's signals need, so the gates stand east of the SRAMs and the
# trunk's end west of them, both clear of the channel's mouths. The
# branches to the far side are longer by twice the gates' shift.
proc clear_of_macros {x y direction} {
  global fp clock
  foreach macro [[block] getInsts] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] getName] eq $fp(part_master)} {
      continue
    }
    set box [$macro getBBox]
    set reach [expr {$clock(root_clearance) + $fp(halo)}]
    if {$x > [um [$box xMin]] - $reach && $x < [um [$box xMax]] + $reach
        && $y > [um [$box yMin]] - $reach && $y < [um [$box yMax]] + $reach} {
      if {$direction > 0} {
        set x [expr {max($x, [um [$box xMax]] + $reach)}]
      } else {
        set x [expr {min($x, [um [$box xMin]] - $reach)}]
      }
    }
  }
  return $x
}
set root_x [clear_of_macros $centre_x $root_y 1]
puts [format "clock: H-tree centre at %.1f um, gates at %.1f %.1f um" $centre_x $root_x $root_y]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The trunk's delay cells stand at the test mux's merge gate, and two
# drivers carry it down to the height of the root, west of the SRAMs at the
# centre. Every core register lies behind it.
set merge [[block] findInst u_clock_entry.u_core_merge]
lassign [centre [$merge getBBox]] merge_x merge_y
set corner_y $root_y
set corner_x [clear_of_macros $merge_x $corner_y -1]

set trunk [chain [[[$merge findITerm Y] getNet] getName] \
  [concat [lrepeat $clock(trunk_start) $clock(trunk_cell)] [list $clock(trunk_driver)]] \
  [list $merge_x $merge_y $merge_x $merge_y] clock_trunk]
lappend trunk {*}[chain [[output_net [lindex $trunk end]] getName] [list $clock(trunk_driver)] \
  [list $corner_x $corner_y $corner_x $corner_y] clock_trunk]
foreach gate [dict values $gate_of] {
  $gate setLocation [dbu $root_x] [dbu $root_y]
  $gate setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# H-tree
# -----------------------------------------------------------------------------
# Each partition's branch goes from its gate at the root to the middle of
# its pair of partitions, then to its own pin: four paths of equal length
# with equal repeaters. Lockup latches on the branch move to its end.
set half [expr {[llength $pin_xs] / 2}]
set left_x  [expr {([lindex $pin_xs 0] + [lindex $pin_xs $half-1]) / 2.0}]
set right_x [expr {([lindex $pin_xs $half] + [lindex $pin_xs end]) / 2.0}]

# A repeater stands on each fork, where an inner branch turns back, so that
# the wires between repeaters are as long as the path between them
set legs {}
foreach pair $parts {
  lassign $pair name pin_x
  set pin_y [lindex [dict get $pin_at $name] 1]
  set fork_x [expr {$pin_x < $centre_x ? $left_x : $right_x}]
  set end_y [expr {$pin_y + $fp(halo) + 2 * $kit(row_y)}]
  dict set legs $name [list [list $root_x $root_y $fork_x $root_y] \
    [list $fork_x $root_y $pin_x $root_y $pin_x $end_y]]
}
set first_count 1
set second_count 1
foreach {name pair} $legs {
  lassign $pair first second
  set first_count  [expr {max($first_count,  int(ceil([path_length $first]  / $clock(htree_step))))}]
  set second_count [expr {max($second_count, int(ceil([path_length $second] / $clock(htree_step))))}]
}

set htree {}
foreach {name pair} $legs {
  lassign $pair first second
  set net_name [[[[dict get $gate_of $name] findITerm GCLK] getNet] getName]
  foreach iterm [[[block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      $inst setLocation [dbu [lindex $second end-1]] [dbu [lindex $second end]]
    }
  }
  set made [chain $net_name [lrepeat [expr {$first_count + 1}] $clock(htree_cell)] $first clock_htree]
  set second_net [[output_net [lindex $made end]] getName]
  set second_points [tail_path $second [expr {[path_length $second] / $second_count}]]
  lappend made {*}[chain $second_net [lrepeat $second_count $clock(htree_cell)] $second_points clock_htree]

  # The lockup latches at the branch's end get a buffer of their own, so
  # that the last repeater keeps within the fanout limit
  set latches {}
  foreach iterm [[output_net [lindex $made end]] getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend latches [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $latches] > 0} {
    lappend made [get_full_name [insert_buffer -load_pins $latches -buffer_cell $clock(htree_cell) \
      -location [lrange $second end-1 end] -buffer_name clock_htree -net_name clock_htree]]
  }
  lappend htree {*}$made
}

# -----------------------------------------------------------------------------
# Own registers
# -----------------------------------------------------------------------------
# Every core load other than the partition gates goes behind one root at
# the trunk's end. The registers on core itself get a root of their
# own, so that each gate and that root head a branch, and the tree builder
# makes the trees below them and the other clocks' trees.
set own_pins {}
set core_pins {}
foreach iterm [[output_net [lindex $trunk end]] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match $clock(part_gates) [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  lappend own_pins $pin
  if {![get_property $inst is_clock_gate]} {
    lappend core_pins $pin
  }
}
set own_root [get_full_name [insert_buffer -load_pins $own_pins -buffer_cell $clock(trunk_driver) \
  -location [list $corner_x $corner_y] -buffer_name clock_own -net_name clock_own]]
set core_root [get_full_name [insert_buffer -load_pins $core_pins -buffer_cell $clock(trunk_driver) \
  -location [list $corner_x $corner_y] -buffer_name clock_core -net_name clock_core]]
update_timing

# -----------------------------------------------------------------------------
# Own trees
# -----------------------------------------------------------------------------
set own_nets [list [[output_net $core_root] getName]]
foreach name {apb_clk sequencer_clk cm_clk broadcast_clk nco_clk line_clk results_clk} {
  lappend own_nets u_clock_entry.$name
}

# The falling-edge clocks of the mux stay inside it, so synthesis leaves
# their nets unnamed: they are found from the inverters that drive them
foreach name {u_clk_a_invert u_clk_b_invert} {
  lappend own_nets [[[[[block] findInst u_clock_entry.u_mux.$name] findITerm Y] getNet] getName]
}

# The register banks' own gates inside the units, whose clocks are named
# by synthesis alone, are found from their gate cells. Spare gates drive
# nothing.
foreach inst [insts_of_master $clock(gate_master)] {
  if {![string match u_clock_entry.* [$inst getName]] && ![string match spare_* [$inst getName]]} {
    lappend own_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The tree builder does not balance a bank gate's tree against the
# registers beside it, which came out 0.45 ns early. Those registers go
# behind buffers of their own in place of a gate, so that both kinds of
# sink sit one cell and one tree below the branch. The results branch
# spans the die, so its registers are taken in groups of the split span
# from west to east, each behind a buffer at its middle: one group of a
# partition's width came out 0.5 ns late.
foreach name {sequencer_clk cm_clk broadcast_clk nco_clk line_clk results_clk} {
  set net [[block] findNet u_clock_entry.$name]
  set gates 0
  set plain {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock(gate_master)} {
      incr gates
    } else {
      lassign [$inst getLocation] x y
      lappend plain [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $x $y]
    }
  }
  if {$gates == 0 || [llength $plain] == 0} {
    continue
  }
  set groups [dict create]
  set west [tcl::mathfunc::min {*}[lmap entry $plain {lindex $entry 1}]]
  foreach entry $plain {
    dict lappend groups [expr {int(([lindex $entry 1] - $west) / [dbu $clock(split_span)])}] $entry
  }
  dict for {index members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set count [llength $members]
    set split [insert_buffer -load_pins [lmap entry $members {lindex $entry 0}] -buffer_cell $clock(split_cell) \
      -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
      -buffer_name clock_split -net_name clock_split]
    lappend own_nets [[[[[block] findInst [get_full_name $split]] findITerm X] getNet] getName]
    puts "clock: $name feeds $gates bank gates, $count other sinks behind [get_full_name $split]"
  }
}
set step [clock milliseconds]
clock_tree_synthesis -clk_nets $own_nets -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
  -sink_clustering_size $clock(cluster_size) -sink_clustering_max_diameter $clock(cluster_diameter) \
  {*}[cts_options]
report_cts -out_file $clock_dir/cts.rpt
update_timing
stage_timer $build_dir/stage_times.rpt clock_tree $step

# -----------------------------------------------------------------------------
# Partition pins
# -----------------------------------------------------------------------------
# The gates stand east of the centre, so the branches to the western pair
# are longer by twice that shift and their pins clock about 0.24 ns after
# the eastern pair's. Buffers at the end of each earlier branch bring its
# pin level with the latest. Every sink lies within the block's skew limit
# below 5.1 ns only with the pins level.
proc part_pin_arrivals {} {
  global fp clock
  set arrivals {}
  foreach part [insts_of_master $fp(part_master)] {
    dict set arrivals [$part getName] \
      [get_property [get_pins [$part getName]/$clock(part_pin)] arrival_max_rise]
  }
  return $arrivals
}

set part_pads {}
set pad_step $clock(part_pad_delay)
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [part_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added {}
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $pad_step))}]
    puts [format "clock: %s pin at %.3f ns, %.3f ns before the latest, +%d cells" \
      $name $arrival [expr {$latest - $arrival}] $count]
    set location [lrange [lindex [dict get $legs $name] 1] end-1 end]
    for {set index 0} {$index < $count} {incr index} {
      lappend added [get_full_name [insert_buffer -load_pins [get_pins $name/$clock(part_pin)] \
        -buffer_cell $clock(part_pad_cell) -location $location \
        -buffer_name clock_part_pad -net_name clock_part_pad]]
    }
  }
  if {[llength $added] == 0} {
    break
  }
  lappend part_pads {*}$added
  update_timing
  set pad [lindex $added 0]
  set pad_step [expr {[get_property [get_pins $pad/X] arrival_max_rise]
    - [get_property [get_pins $pad/A] arrival_max_rise]}]
  puts [format "clock: %d pin buffers of %.3f ns" [llength $part_pads] $pad_step]
}

# -----------------------------------------------------------------------------
# Trunk length
# -----------------------------------------------------------------------------
# The partitions' registers lie their own latency behind their pins. The
# trunk takes whole cells while the middle of their latencies stays at or
# below the target. A delay cell driving the next one falls about 30 ps
# slower than it rises at slow, so each cell shortens core_clk_out's low
# phase by that much, and a cell more than the target needs is left out.
set cell_delay [expr {([get_property [get_pins [lindex $trunk end]/A] arrival_max_rise]
  - [get_property [get_pins u_clock_entry.u_core_merge/Y] arrival_max_rise]) / $clock(trunk_start)}]
set latency [part_latency]
set change [expr {int(floor(($clock(target) - $latency) / $cell_delay))}]
set change [expr {max($change, -$clock(trunk_start))}]
puts [format "clock: partitions at %.3f ns with %d trunk cells of %.3f ns, %+d needed" \
  $latency $clock(trunk_start) $cell_delay $change]

# Cells are added or taken away at the head of the trunk, next to the mux
for {set index 0} {$index < $change} {incr index} {
  set inst [insert_buffer -load_pins [get_pins [lindex $trunk 0]/A] -buffer_cell $clock(trunk_cell) \
    -location [list $merge_x $merge_y] -buffer_name clock_trunk -net_name clock_trunk]
  set trunk [linsert $trunk 0 [get_full_name $inst]]
}
if {$change < 0} {
  foreach cell [lrange $trunk 0 [expr {-$change - 1}]] {
    drop_buffer $cell
  }
  set trunk [lrange $trunk [expr {-$change}] end]
}
if {$change != 0} {
  update_timing
  puts [format "clock: partitions at %.3f ns with %d trunk cells" [part_latency] [expr {[llength $trunk] - 2}]]
}
set_dont_touch [concat $trunk $htree $part_pads [lmap gate [dict values $gate_of] {$gate getName}]]

# -----------------------------------------------------------------------------
# Clock-path transition
# -----------------------------------------------------------------------------
# The clock-path transition limit of the SDC binds the own root's wires to
# the branch heads across the strip. Their repair buffers go in before the
# branches are balanced, so that the balancing counts them. Put in after
# it, three of them delayed the CM branch by 0.67 ns (insertion 5.2 ns).
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
repair_design

# The placement estimate passed a results-branch net of 2 mm on a buf_8,
# which extraction read at 0.275 ns at slow. Cut by length instead, the
# branch gained a stage and 0.4 ns of insertion, so the tree's own buffers
# on long nets take the largest size.
set largest [[ord::get_db] findMaster [lindex $clock(buffers) end]]
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }

  # A bank gate has one drive strength, and the root of its tree takes a
  # smaller input than the tree builder gives it. On a buf_16 150 um away
  # the gate's output read 0.250 ns at slow.
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  if {$feed ne "NULL" && [[[$feed getInst] getMaster] getName] eq $clock(gate_master)} {
    $inst swapMaster [[ord::get_db] findMaster $clock(gated_root)]
    continue
  }
  if {[$inst getMaster] eq $largest} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span > $clock(long_net)} {
    puts [format "clock: %s drives %.0f um, %s to %s" [$inst getName] $span \
      [[$inst getMaster] getName] [$largest getName]]
    $inst swapMaster $largest
  }
}

# A tree net whose far sinks lie beyond the relay span from its driver gives
# them a relay of the largest size, halfway between the driver and their
# middle. One of 1.74 mm on a buf_16 read 0.288 ns at slow.
foreach inst [[block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest < [dbu $clock(relay_span)]} {
    continue
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance > $farthest / 2} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set count [llength $far]
  set relay [insert_buffer -load_pins $far -buffer_cell [$largest getName] \
    -location [list [um [expr {($driver_x + $sum_x / $count) / 2}]] [um [expr {($driver_y + $sum_y / $count) / 2}]]] \
    -buffer_name clock_relay -net_name clock_relay]
  puts [format "clock: %s reaches %.0f um, %d far sinks behind %s" [$inst getName] [um $farthest] \
    $count [get_full_name $relay]]
}
update_timing

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Each branch of the own root is brought to the partitions' middle latency
# and the offset beyond it. A chain ahead of the root serves all, and
# buffers ahead of a branch's head make up the rest, because the tree
# builder balances no gated branch against the others.
set target [expr {[part_latency] + $clock(own_offset)}]
set late 0.0
dict for {key branch} [branches] {
  set late [expr {max($late, [middle_arrival [get_pins [lindex $branch 1]]])}]
}
set probe [delay_ahead $own_root/A 2 clock_balance]
update_timing
set balance_step [expr {([get_property [get_pins $own_root/A] arrival_max_rise]
  - [get_property [get_pins [lindex $trunk end]/X] arrival_max_rise]) / 2.0}]
set common [expr {max(0, int(floor(($target - $late) / $balance_step)))}]
foreach cell $probe {
  drop_buffer $cell
}
delay_ahead $own_root/A $common clock_balance
update_timing
puts [format "clock: own registers aimed at %.3f ns, latest branch at %.3f ns, %d common cells of %.3f ns" \
  $target $late $common $balance_step]

for {set round 0} {$round < 4} {incr round} {
  if {[balance_round [expr {[part_latency] + $clock(own_offset)}] $balance_step] == 0} {
    break
  }
  update_timing
}
set_dont_touch [list $own_root $core_root]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_corner_timing $clock_dir/timing_tree.rpt func_a

set step [clock milliseconds]
repair_design
repair_timing -setup -setup_margin $clock(setup_margin)
repair_hold $sdc_file $clock(hold_margin) $clock(port_hold_margin) $data_clock

# Hold in the other modes, whose constraints replace this mode's for the
# repair and are then read again as they stand
foreach mode $clock(hold_modes) {
  read_constraints [mode_sdc prx_top $mode]
  repair_hold $sdc_file $clock(hold_margin) $clock(port_hold_margin) $data_clock
}
read_constraints $sdc_file

detailed_placement
check_placement
stage_timer $build_dir/stage_times.rpt clock_repair $step

report_utilization $clock_dir/utilization.rpt
save_stage $clock_dir clock

global_route -allow_congestion
estimate_parasitics -global_routing
report_corner_timing $clock_dir/timing.rpt func_a
report_insertion $clock_dir/timing.rpt core slow
stage_timer $build_dir/stage_times.rpt clock $start
