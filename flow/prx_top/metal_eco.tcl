# -----------------------------------------------------------------------------
# prx_top/metal_eco.tcl  Metal-only ECO on the top's final database
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/common/timing.tcl
set start [clock milliseconds]

# Options of the detailed route that make the ECO's nets go first and keep
# to their guides, which a hook file from the tool layer may give
if {[info commands eco_route_options] eq ""} {
  proc eco_route_options {nets} {
    return {}
  }
}

set base_dir [env_or BASE_DIR build/prx_top]
set eco_file $::env(ECO_FILE)

set eco(endpoints)    {}
set eco(guide_top)    [env_or ECO_GUIDE_TOP Metal4]
set eco(top_layer)    [env_or ECO_TOP_LAYER $route(signal_max)]

load_stage $base_dir/final/$design(name).odb $clock(corners)
set ::clock_tree_built 1
read_constraints $sdc_file

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# Spares, nets and pins that the ECO file names. Every net whose pins
# change is kept, so that only those are routed again.
set eco(touched) {}
set eco(used)    {}
set eco(joins)   {}

proc eco_touch {net} {
  global eco
  if {$net ne "NULL" && [lsearch -exact $eco(touched) [$net getName]] < 0} {
    lappend eco(touched) [$net getName]
  }
}

proc eco_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  return $net
}

proc eco_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A copy of a signal with room for one more load, nearest to a point: the
# net itself, one that feeds it through buffers of the flow's repair, or
# one that such buffers drive from either. Port buffers and nets kept from
# repair end the search.
proc eco_buffer {inst} {
  return [expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
    && ![string match spare_* [$inst getName]] && ![string match *_port_buffer [$inst getName]]}]
}

proc eco_signal {name point} {
  global timing_fanout
  set root [eco_net $name]
  while 1 {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![eco_buffer [$driver getInst]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL" || [$input isDoNotTouch] || [llength [$input getBTerms]] > 0} {
      break
    }
    set root $input
  }
  set candidates [list $root]
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    foreach iterm [[lindex $candidates $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [eco_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
          lappend candidates $out
        }
      }
    }
  }
  lassign $point px py
  set best ""
  foreach net $candidates {
    set loads 0
    set distance ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        lassign [eco_pin_point $iterm] x y
        set here [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance eq "" || $here < $distance} {
          set distance $here
        }
      }
    }
    if {$distance eq ""} {
      set distance 0
    }
    if {$loads < $timing_fanout && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "eco: every copy of $name has $timing_fanout loads"
  }
  return [lindex $best 0]
}

# The unused spare of a kind nearest to a point, from the named groups
proc eco_spare {groups master point} {
  global eco
  lassign $point px py
  set best ""
  foreach inst [insts_of_master $master] {
    set name [$inst getName]
    if {[lsearch -exact $eco(used) $name] >= 0} {
      continue
    }
    foreach group $groups {
      if {[string match spare_${group}_* $name]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $inst $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no $master left among the spares of $groups"
  }
  set inst [lindex $best 0]
  lappend eco(used) [$inst getName]
  return $inst
}

# A pin moved to a net; the net it leaves, a tie net as a rule, is routed
# again too
proc eco_connect {inst pin net} {
  global eco
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    eco_touch $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  eco_touch $net
  if {[string match spare_* [$inst getName]]} {
    lappend eco(joins) [list [$inst getName] $net]
  }
}

proc eco_new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: net $name exists in the base"
  }
  set net [odb::dbNet_create [block] $name]
  eco_touch $net
  return $net
}

# Worst setup and hold slack at the ECO's endpoints, at each corner
proc eco_endpoint_slacks {} {
  global eco
  set slacks [dict create]
  foreach name $eco(endpoints) {
    set points [get_pins -quiet $name]
    if {[llength $points] == 0} {
      set points [get_ports -quiet $name]
    }
    if {[llength $points] == 0} {
      error "eco: no endpoint $name"
    }
    foreach corner $::loaded_corners {
      foreach {check delay} {setup max hold min} {
        set slack "-"
        foreach path [find_timing_paths -to $points -path_delay $delay -corner $corner -group_path_count 1] {
          set slack [format %.3f [get_property $path slack]]
        }
        dict set slacks [list $name $corner $check] $slack
      }
    }
  }
  return $slacks
}

# -----------------------------------------------------------------------------
# Timing before
# -----------------------------------------------------------------------------
set timing_fanout 8
source $eco_file
set_routing_layers -signal $route(place_min)-$eco(guide_top)
foreach {layer share} $route(adjustment) {
  if {$layer ne $route(signal_max)} {
    set_global_routing_layer_adjustment $layer $share
  }
}
extract_wires $eco_dir/base.spef
set before [eco_endpoint_slacks]

global_route -start_incremental
eco_edits

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------
set rerouted 0
foreach name $eco(touched) {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $eco(used)] spares used, [llength $eco(touched)] nets touched, $rerouted wires taken up"
global_route -end_incremental
set step [clock milliseconds]
detailed_route -bottom_routing_layer $route(signal_min) -top_routing_layer $eco(top_layer) \
  {*}[eco_route_options $eco(touched)] -droute_end_iter $route(end_iterations) -output_drc $eco_dir/drc.rpt -verbose 1
stage_timer $build_dir/stage_times.rpt eco_route $step

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
extract_wires $eco_dir/eco.spef
set after [eco_endpoint_slacks]

set out [open $eco_dir/eco_report.tsv w]
# A spare's distance to the logic it joins: on each of its nets that holds
# a cell of the base, the nearest such pin, and the largest of those
puts $out "# spares: name\tcell\tx_um\ty_um\tdistance_um\tnets"
foreach name $eco(used) {
  set inst [[block] findInst $name]
  lassign [$inst getLocation] x y
  set distance 0
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lappend nets [$net getName]
    set nearest ""
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![string match spare_* [[$other getInst] getName]]} {
        lassign [eco_pin_point $other] ox oy
        set here [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $here < $nearest} {
          set nearest $here
        }
      }
    }
    if {$nearest ne ""} {
      set distance [expr {max($distance, $nearest)}]
    }
  }
  puts $out [format "spare\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $name [[$inst getMaster] getName] \
    [um $x] [um $y] [um $distance] [join $nets ,]]
}
puts $out "# touched nets: name"
foreach name $eco(touched) {
  puts $out "net\t$name"
}
puts $out "# endpoints: name\tcorner\tcheck\tbefore_ns\tafter_ns"
dict for {key slack} $after {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : "-"}]
  puts $out "endpoint\t[join $key \t]\t$old\t$slack"
}
close $out

# -----------------------------------------------------------------------------
# Checks and final database
# -----------------------------------------------------------------------------
check_placement -report_file_name $final_dir/placement.rpt
check_antennas -report_file $final_dir/antenna.rpt
drt::check_drc -output_file $final_dir/drc.rpt
report_utilization $final_dir/utilization.rpt
save_stage $final_dir $design(name)
stage_timer $build_dir/stage_times.rpt metal_eco $start
