# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# -----------------------------------------------------------------------------

set util_tolerance  0.005
set clock_window    0.25
set position_slack  0.01

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set failures 0
set checks   0

proc result {group ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $group: $text"
  } else {
    incr failures
    puts "FAIL $group: $text"
  }
}

proc finish {} {
  global failures checks
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc unreadable {text} {
  puts "FAIL input: $text"
  puts "check_floorplan: input unreadable"
  exit 2
}

# -----------------------------------------------------------------------------
# Settings and layout
# -----------------------------------------------------------------------------
# CHECK_SKIP may name groups to leave out, such as utilization for a
# hand-made case
foreach name {CHECK_LEVEL CHECK_DEF} {
  if {![info exists ::env($name)]} {
    unreadable "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set skip [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : ""}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {$level ni {prx_part prx_top}} {
  unreadable "level $level is neither prx_part nor prx_top"
}

source $flow_dir/config/common.tcl
source $flow_dir/config/scan.tcl
foreach stage {floorplan grid place} {
  source $flow_dir/config/${level}_$stage.tcl
}
source $flow_dir/common/procs.tcl
set views_dir [env_or VIEWS_DIR build/prx_part/place]

if {![file readable $def_file]} {
  unreadable "$def_file cannot be read"
}
if {[catch {read_physical; read_def $def_file} message]} {
  unreadable $message
}
set block [block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  unreadable "$def_file holds no design"
}

proc run_group {name} {
  global skip
  return [expr {[lsearch -exact $skip $name] < 0}]
}

# -----------------------------------------------------------------------------
# Geometry procedures
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc pin_box {bterm} {
  return [box_um [$bterm getBBox]]
}

proc pin_x {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1 position_slack
  lassign [pin_box $bterm] x0 y0 x1 y1
  if {abs($y0 - $die_y0) < $position_slack} { return south }
  if {abs($y1 - $die_y1) < $position_slack} { return north }
  if {abs($x0 - $die_x0) < $position_slack} { return west }
  if {abs($x1 - $die_x1) < $position_slack} { return east }
  return inside
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set srams [insts_of_master RM_IHPSG13_*]
set parts {}
if {$level eq "prx_top"} {
  foreach pair [lsort -real -index 0 [lmap part [insts_of_master $fp(part_master)] {
      list [um [lindex [$part getLocation] 0]] $part}]] {
    lappend parts [lindex $pair 1]
  }
}

# North pins of the partition, in its own coordinates
proc north_window {master} {
  global pins
  set lo 1e9
  set hi -1e9
  set top [um [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match "$pins(afe_port)\\\[*" [$mterm getName]]} {
      continue
    }
    lassign [box_um [$mterm getBBox]] x0 y0 x1 y1
    if {$y1 > $top - 1.0} {
      set lo [expr {min($lo, $x0)}]
      set hi [expr {max($hi, $x1)}]
    }
  }
  return [list $lo $hi]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# The core is the die less the flow's margins, since a DEF's rows stop at
# the macros
if {[run_group utilization]} {
  set area [area_summary]
  lassign $fp(core_space) space_b space_t space_l space_r
  set core_area [expr {($die_x1 - $die_x0 - $space_l - $space_r) * ($die_y1 - $die_y0 - $space_b - $space_t)}]
  set utilization [expr {([dict get $area cells] + [dict get $area macros]) / $core_area}]
  if {$level eq "prx_part"} {
    result utilization [expr {abs($utilization - $fp(utilization)) <= $util_tolerance}] \
      [format "%.2f %% against %.1f %% +- %.1f" [expr {100 * $utilization}] \
        [expr {100 * $fp(utilization)}] [expr {100 * $util_tolerance}]]
  } else {
    result utilization [expr {$utilization < 1.0}] [format "%.1f %% with the partitions as blocks" [expr {100 * $utilization}]]
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
if {[run_group keepout]} {
  set intruders 0
  set first ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [box_um [$inst getBBox]]
    foreach macro $macros {
      if {[overlap $cell [grow [box_um [$macro getBBox]] [expr {$fp(halo) - 0.5}]]]} {
        incr intruders
        if {$first eq ""} {
          set first "[$inst getName] in the halo of [$macro getName]"
        }
      }
    }
  }
  result keepout [expr {$intruders == 0}] "$intruders cells within the $fp(halo) um halos $first"

  foreach sram $srams {
    lassign [box_um [$sram getBBox]] x0 y0 x1 y1
    set gap [expr {$y0 - $die_y0}]
    result keepout [expr {$gap >= 150.0}] [format "%s %.1f um from the AFE edge" [$sram getName] $gap]
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
if {[run_group macros]} {
  foreach macro $macros {
    set orient [$macro getOrient]
    result macros [expr {$orient in {R0 MX}}] "[$macro getName] is $orient, not rotated"
  }

  if {$level eq "prx_part"} {
    set banks [insts_of_master $fp(bank_master)]
    foreach key {bank_w0 bank_w1 bank_acc} {
      lassign $fp($key) pattern orient
      if {[catch {pick_by_name $banks $pattern} bank]} {
        result macros 0 "$key: $bank"
        continue
      }
      result macros [expr {[$bank getOrient] eq $orient}] "$key [$bank getName] is [$bank getOrient], wants $orient"
      lassign [box_um [$bank getBBox]] x0 y0 x1 y1
      set core_x0 [um [[$block getCoreArea] xMin]]
      result macros [expr {$x0 - $core_x0 <= $fp(halo) + 1.0}] [format "%s %.1f um from the west core edge" $key [expr {$x0 - $core_x0}]]
    }
    set lo 1e9
    set hi -1e9
    foreach bterm [signal_bterms] {
      if {[pin_edge $bterm] eq "north"} {
        lassign [pin_box $bterm] x0 y0 x1 y1
        set lo [expr {min($lo, $x0)}]
        set hi [expr {max($hi, $x1)}]
      }
    }
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      result macros [expr {$x1 <= $lo || $x0 >= $hi}] [format "%s clear of the pin window %.1f to %.1f um (DR-10)" [$macro getName] $lo $hi]
    }
  } else {
    foreach part $parts {
      set location [$part getLocation]
      set part_x [um [lindex $location 0]]
      set part_y [um [lindex $location 1]]
      result macros [expr {[$part getOrient] eq "R0"}] "[$part getName] unmirrored"
      result macros [expr {abs($part_y - $die_y0 - $fp(south_space)) <= 1.0}] \
        [format "%s %.2f um above the south edge" [$part getName] [expr {$part_y - $die_y0}]]
      lassign [north_window [$part getMaster]] lo hi
      set lo [expr {$part_x + $lo}]
      set hi [expr {$part_x + $hi}]
      lassign [box_um [$part getBBox]] px0 py0 px1 py1
      foreach macro $macros {
        if {$macro eq $part} {
          continue
        }
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        if {$y0 >= $py1 - 1.0} {
          result macros [expr {$x1 <= $lo || $x0 >= $hi}] \
            [format "%s clear of the pin window of %s, %.1f to %.1f um (DR-10)" [$macro getName] [$part getName] $lo $hi]
        }
      }
    }
    foreach sram [insts_of_master $fp(result_master)] {
      lassign [box_um [$sram getBBox]] x0 y0 x1 y1
      set above 0
      foreach part $parts {
        lassign [box_um [$part getBBox]] px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py1} {
          set above 1
        }
      }
      result macros $above "[$sram getName] stands above a partition"
      result macros [expr {[$sram getOrient] eq $fp(orient)}] "[$sram getName] pins facing south"
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
if {[run_group pins]} {
  set afe {}
  set misplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[string match "$pins(afe_port)\\\[*" $name]} {
      lappend afe [list [bit_index $name] [pin_x $bterm]]
      if {$edge ne "south"} {
        lappend misplaced "$name on $edge"
      }
    } elseif {$level eq "prx_top" && [lsearch -exact $pins(south_extra) $name] >= 0} {
      if {$edge ne "south"} {
        lappend misplaced "$name on $edge"
      }
    } elseif {$edge ne "north"} {
      lappend misplaced "$name on $edge"
    }
  }
  result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins on the wrong edge [lrange $misplaced 0 3]"

  set previous -1e9
  set out_of_order 0
  foreach pair [lsort -integer -index 0 $afe] {
    if {[lindex $pair 1] <= $previous} {
      incr out_of_order
    }
    set previous [lindex $pair 1]
  }
  result pins [expr {$out_of_order == 0 && [llength $afe] > 0}] "[llength $afe] AFE pins in word order west to east, $out_of_order out of order"

  if {$level eq "prx_part"} {
    set column_x0 0.0
    foreach sram $srams {
      set column_x0 [expr {max($column_x0, [lindex [box_um [$sram getBBox]] 2] + $fp(halo))}]
    }
    set outside 0
    foreach bterm [signal_bterms] {
      if {[pin_edge $bterm] eq "north" && [pin_x $bterm] < $column_x0} {
        incr outside
      }
    }
    result pins [expr {$outside == 0}] [format "%d north pins west of the free column at %.1f um" $outside $column_x0]
    set clock_pin [$block findBTerm $pins(clock_port)]
    set column_mid [expr {($column_x0 + $die_x1) / 2.0}]
    set reach [expr {$clock_window * ($die_x1 - $column_x0)}]
    result pins [expr {$clock_pin ne "NULL" && abs([pin_x $clock_pin] - $column_mid) <= $reach}] \
      [format "%s at %.1f um, column middle %.1f um" $pins(clock_port) [pin_x $clock_pin] $column_mid]
  } else {
    set part_master [[lindex $parts 0] getMaster]
    set wrong 0
    foreach pair $afe {
      lassign $pair index x
      set electrode [expr {$index / $pins(afe_word)}]
      set bit [expr {$index % $pins(afe_word)}]
      set part_index [expr {min($electrode / $pins(part_words), [llength $parts] - 1)}]
      set word [expr {$electrode - $part_index * $pins(part_words)}]
      if {$word == 0 && $part_index > 0} {
        lassign [box_um [[lindex $parts $part_index-1] getBBox]] wx0 wy0 wx1 wy1
        lassign [box_um [[lindex $parts $part_index] getBBox]] ex0 ey0 ex1 ey1
        if {$x <= $wx1 || $x >= $ex0} {
          incr wrong
        }
      } else {
        set mterm [$part_master findMTerm "$pins(afe_port)\[[expr {$word * $pins(afe_word) + $bit}]\]"]
        lassign [box_um [$mterm getBBox]] mx0 my0 mx1 my1
        set want [expr {[um [lindex [[lindex $parts $part_index] getLocation] 0]] + ($mx0 + $mx1) / 2.0}]
        if {abs($want - $x) > $position_slack} {
          incr wrong
        }
      }
    }
    result pins [expr {$wrong == 0}] "$wrong AFE pins off their partition pin or channel"
  }
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
if {[run_group channels] && $level eq "prx_top"} {
  for {set index 1} {$index < [llength $parts]} {incr index} {
    lassign [box_um [[lindex $parts $index-1] getBBox]] wx0 wy0 wx1 wy1
    lassign [box_um [[lindex $parts $index] getBBox]] ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    result channels [expr {$gap > 0.0 && $gap <= 40.0}] [format "channel %d: %.2f um" $index $gap]
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc is_scan_master {name} {
  global scan
  foreach pattern $scan(masters) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Chain elements fed by a net, looking through buffers, inverters, hold
# delay cells, the gates behind lockup latches and the gate in front of a
# scan output port
proc chain_loads {net chain} {
  global scan
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "$scan(out_port)\[$chain\]"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_master $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq $scan(lockup_master) && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "$scan(in_port)\[$chain\]"} {
        lappend found [list block $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]
                || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")
                || ([string match scan_lockup_*_gate [$inst getName]] && $pin eq "A")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc first_stage {name} {
  global scan
  foreach pattern $scan(first_stage) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[run_group chains]} {
  set on_chain 0
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in_port [$block findBTerm "$scan(in_port)\[$chain\]"]
    if {$in_port eq "NULL"} {
      result chains 0 "chain $chain: no $scan(in_port)\[$chain\] port"
      continue
    }
    set net [$in_port getNet]
    set flops 0
    set latches 0
    set blocks {}
    set last ""
    set status open
    for {set step 0} {$step < 200000} {incr step} {
      set loads [chain_loads $net $chain]
      if {[llength $loads] != 1} {
        set status "[llength $loads] successors after [expr {$last eq "" ? "the input" : $last}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set status done
        break
      }
      if {$kind eq "flop"} {
        incr flops
        set last [$object getName]
        set net [[$object findITerm Q] getNet]
      } elseif {$kind eq "latch"} {
        incr latches
        set net [[$object findITerm Q] getNet]
      } else {
        lappend blocks [$object getName]
        set last ""
        set net [[$object findITerm "$scan(out_port)\[$chain\]"] getNet]
      }
    }
    incr on_chain $flops
    set ok [expr {$status eq "done" && $flops > 0}]
    if {$level eq "prx_top"} {
      set ok [expr {$ok && $blocks eq [lmap part $parts {$part getName}]}]
    }
    result chains $ok "chain $chain: $flops flops, $latches lockup latches, blocks {$blocks}, $status"
    if {$last ne ""} {
      result chains [expr {![first_stage $last]}] "chain $chain does not end on a first synchronizer stage"
    }
  }

  set scan_flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_master $master]} {
      incr scan_flops
    } elseif {[dict exists $scan(swap) $master] && ![string match spare_* [$inst getName]]} {
      # Spare registers stay outside the chains until an ECO uses them
      set kept 0
      foreach pattern $scan(keep_plain) {
        if {[string match $pattern [$inst getName]]} {
          set kept 1
        }
      }
      if {!$kept} {
        lappend plain [$inst getName]
      }
    }
  }
  result chains [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the chains"
  result chains [expr {[llength $plain] == 0}] "[llength $plain] plain flops outside the synchronizers [lrange $plain 0 2]"

  # Scan enables. The functional SDCs cut the chain hops' hold and bound
  # their setup on the grounds that scan_en alone selects every scan data
  # pin, so each SCE pin must reach the port through buffers and inverter
  # pairs only, with no inversion left over.
  set enable_port [$block findBTerm $scan(enable_port)]
  set reached {}
  if {$enable_port ne "NULL"} {
    set nets [list [list [$enable_port getNet] 0]]
    set seen {}
    while {[llength $nets] > 0} {
      lassign [lindex $nets 0] net inverted
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_master $master] && $pin eq "SCE" && !$inverted} {
          dict set reached [$inst getName] 1
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master -> kind]} {
          set next [expr {$kind eq "inv" ? !$inverted : $inverted}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend nets [list [$out getNet] $next]
            }
          }
        }
      }
    }
  }
  result chains [expr {[dict size $reached] == $scan_flops}] \
    "[dict size $reached] of $scan_flops scan enables driven from $scan(enable_port) through buffers"
}

# -----------------------------------------------------------------------------
# AFE inputs in shift
# -----------------------------------------------------------------------------
# The scan_shift SDC cuts every path into the AFE inputs, because they may
# end only on scan flops' D pins, which scan_en deselects while shifting.
# The walk passes through every cell that is not sequential, so any gate on
# the way counts as transparent.
set sequential_masters {
  sg13g2_dfr* sg13g2_sdf* sg13g2_sdl* sg13g2_dllr* sg13g2_dlh*
  sg13g2_slgcp* sg13g2_lgcp* RM_IHPSG13_*
}

proc is_sequential {master} {
  global sequential_masters
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern $sequential_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

if {[run_group afe] && $level eq "prx_part"} {
  set afe_ports {}
  foreach bterm [signal_bterms] {
    if {[string match "$pins(afe_port)*" [$bterm getName]]} {
      lappend afe_ports $bterm
    }
  }

  set captures {}
  set bad {}
  set seen {}
  foreach port $afe_ports {
    set nets [list [$port getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {$bterm ne $port} {
          lappend bad "port [$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_master [$master getName]] && $pin eq "D"} {
          dict set captures [$inst getName] 1
        } elseif {[is_sequential $master]} {
          lappend bad "[$inst getName]/$pin"
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  set ok [expr {[llength $afe_ports] > 0 && [dict size $captures] > 0 && [llength $bad] == 0}]
  result afe $ok "[llength $afe_ports] $pins(afe_port) inputs reach [dict size $captures] scan D pins\
    and [llength $bad] other endpoints [join [lrange $bad 0 3] ", "]"
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
if {[run_group layers]} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $route(signal_max)] getRoutingLevel]
  result layers [expr {$route(signal_min) eq "Metal1" && $route(signal_max) eq "Metal5"}] \
    "signals set to $route(signal_min) to $route(signal_max)"
  result layers [expr {$route(grid_top) eq "TopMetal1"}] "grid ends on $route(grid_top)"

  set definition [open $def_file r]
  set section ""
  set forbidden 0
  set high_signals 0
  while {[gets $definition line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS|PINS|COMPONENTS)\s} $line -> name]} {
      set section $name
    } elseif {[regexp {^\s*END\s+(SPECIALNETS|NETS|PINS|COMPONENTS)} $line]} {
      set section ""
    }
    if {$section ne "" && [string first $route(forbidden) $line] >= 0} {
      incr forbidden
    }
    if {$section eq "NETS" && [regexp {TopMetal\d} $line]} {
      incr high_signals
    }
  }
  close $definition
  result layers [expr {$forbidden == 0}] "$forbidden lines with $route(forbidden)"
  result layers [expr {$high_signals == 0}] "$high_signals signal wires above $route(signal_max)"

  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          result layers 0 "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }

}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
if {[run_group supply]} {
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $route(grid_top)} {
            incr supply_pins
          }
        }
      }
    }
  }
  result supply [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $route(grid_top)"
}

# -----------------------------------------------------------------------------
# Partition straps at the top
# -----------------------------------------------------------------------------
if {[run_group grid] && $level eq "prx_top"} {
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $route(grid_top)} {
          continue
        }
        lappend straps [list [$net getName] [box_um $sbox]]
      }
    }
  }
  foreach part $parts {
    lassign [$part getLocation] px py
    set missing 0
    set total 0
    foreach mterm [[$part getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$part findITerm [$mterm getName]] getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $route(grid_top) || [$box yMax] - [$box yMin] < [[$part getMaster] getHeight] / 2} {
            continue
          }
          incr total
          set x0 [um [expr {$px + [$box xMin]}]]
          set x1 [um [expr {$px + [$box xMax]}]]
          set covered 0
          foreach strap $straps {
            lassign $strap strap_net strap_box
            lassign $strap_box sx0 sy0 sx1 sy1
            if {$strap_net eq $net_name && $sx0 <= $x0 + $position_slack && $sx1 >= $x1 - $position_slack} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            incr missing
          }
        }
      }
    }
    result grid [expr {$total > 0 && $missing == 0}] "[$part getName]: $missing of $total $route(grid_top) supply pins without a strap"
  }
}

finish
