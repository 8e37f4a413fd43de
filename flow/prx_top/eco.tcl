# -----------------------------------------------------------------------------
# prx_top/eco.tcl  Top repair rounds on the routed database
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/prx_top/balance.tcl
source $views_dir/prx_part_clock_slow.tcl
set start [clock milliseconds]

load_stage $route_dir/route.odb $clock(corners)
set ::clock_tree_built 1
read_constraints $sdc_file
extract_wires $eco_dir/route.spef
report_corner_timing $eco_dir/timing_before.rpt func_a
set balance_step [balance_delay]

# -----------------------------------------------------------------------------
# Violations
# -----------------------------------------------------------------------------
# Scan shift paths that the functional mode times are left out, because no
# repair in this mode can serve them. Hold ends within a few picoseconds of
# failing count too, since sign-off extracts the wires anew. Estimates read
# the clock's long wires slower than the extraction does, so the own
# branches are measured against the partitions again, and count where a
# cell can be added or taken away.
proc count_violations {} {
  global clock route balance_step
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach scene $clock(corners) {
    incr violations [lindex [corner_slack $scene max] 5]
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $route(hold_floor)] {
    if {![scan_path $path_end]} {
      incr violations
    }
  }
  set target [expr {[part_latency] + $clock(own_offset)}]
  dict for {key branch} [branches] {
    lassign $branch head sinks
    set middle [middle_arrival [get_pins $sinks]]
    if {$middle < $target - $balance_step
        || ($middle > $target + $balance_step && [llength [padding $head]] > 0)} {
      puts [format "eco: branch %s at %.3f ns against %.3f ns" [lindex $sinks 0] $middle $target]
      incr violations
    }
  }
  return $violations
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Unchanged cells are locked around legalization, so that only new and
# resized cells move, and only their nets are routed again
set edits {}
if {[env_or ECO_FILE ""] ne ""} {
  lappend edits $::env(ECO_FILE)
}
set violations [count_violations]
puts "eco: $violations violations before the first round"
for {set round 1} {$round <= $route(eco_rounds) && ($violations > 0 || $edits ne "")} {incr round} {
  remove_fillers
  set before {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  foreach edit $edits {
    source $edit
  }
  set edits {}

  # Padding taken out of a branch joins two nets, whose wires go too
  set padding_nets {}
  foreach inst [[block] getInsts] {
    if {[string match clock_branch* [$inst getName]]} {
      dict set padding_nets [$inst getName] [list [[[$inst findITerm A] getNet] getName] \
        [[[$inst findITerm X] getNet] getName]]
    }
  }
  balance_round [expr {[part_latency] + $clock(own_offset)}] $balance_step \
    [expr {$round == $route(eco_rounds)}]
  repair_design
  repair_timing -setup -setup_margin $clock(setup_margin)
  # Only the ends under the floor are mended, and up to it: with the full
  # margin one round padded 1,467 ends that met hold
  repair_hold $sdc_file $route(hold_floor) {} $data_clock

  set locked {}
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A padding cell legalized far from its load is taken out again, and its
  # branch stays a step early
  set dropped_nets {}
  foreach inst [far_padding $changed $route(padding_reach)] {
    set name [$inst getName]
    lappend dropped_nets [[[$inst findITerm A] getNet] getName]
    set changed [lsearch -all -inline -not -exact $changed $inst]
    drop_buffer $name
    puts "eco: $name stood beyond $route(padding_reach) um from its load and is taken out"
  }
  if {[llength $changed] == 0 && [dict size $before] == [llength [[block] getInsts]]} {
    puts "eco: round $round changes nothing, and the rounds end"
    global_route -end_incremental
    filler_placement $route(fill)
    global_connect
    break
  }

  # The wires of every net at a new or resized cell are taken up, because
  # the cell's pins have moved under them
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net_name $dropped_nets {
    set net [[block] findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set nets $net_name $net
    }
  }
  dict for {name pair} $padding_nets {
    if {[[block] findInst $name] eq "NULL"} {
      foreach net_name $pair {
        set net [[block] findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          dict set nets $net_name $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: round $round, [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental

  repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
  detailed_placement
  filler_placement $route(fill)
  global_connect
  check_placement
  detailed_route -bottom_routing_layer $route(signal_min) -top_routing_layer $route(signal_max) \
    -droute_end_iter $route(end_iterations) -output_drc $eco_dir/drc_$round.rpt -verbose 1
  check_antennas -report_file $eco_dir/antenna_$round.rpt

  extract_wires $eco_dir/eco_$round.spef
  set violations [count_violations]
  puts "eco: $violations violations after round $round"
}

report_corner_timing $eco_dir/timing_after.rpt func_a
save_stage $eco_dir eco
stage_timer $build_dir/stage_times.rpt eco $start
