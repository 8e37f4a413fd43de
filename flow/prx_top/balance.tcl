# -----------------------------------------------------------------------------
# prx_top/balance.tcl  Own clock branches balanced against the partitions
# -----------------------------------------------------------------------------

proc output_net {inst_name} {
  return [[[[block] findInst $inst_name] findITerm X] getNet]
}

# Middle of the late clock arrivals of a list of pins, which balancing
# lines up, since skew is set by the earliest and latest register
proc middle_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

# Middle latency of the partitions' registers: the arrivals at their clock
# pins and their own latency behind them, as the views give it
proc part_latency {} {
  global fp clock part_clock
  lassign $part_clock(slow) mean least most
  set arrivals {}
  foreach part [insts_of_master $fp(part_master)] {
    lappend arrivals [get_property [get_pins [$part getName]/$clock(part_pin)] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [expr {([lindex $arrivals 0] + $least + [lindex $arrivals end] + $most) / 2.0}]
}

# The root of the top's own registers on core, which the clock stage makes
proc own_root {} {
  foreach inst [[block] getInsts] {
    if {[string match clock_own* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "the clock structure has no own root"
}

# The own root's net and the nets of the buffers that the slew repair puts
# on it, which together carry the root to the branch heads. A clock gate,
# a buffer of the clock structure (clock_*) or of the tree builder
# (clkbuf_*) starts a branch.
proc distribution_nets {root_net} {
  set found [dict create [$root_net getName] 1]
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match clock_* $name] || [string match clkbuf_* $name] || ![string match sg13g2_buf_* $master]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && ![dict exists $found [$out getName]]} {
        dict set found [$out getName] 1
        lappend pending $out
      }
    }
  }
  return $found
}

# Driver cell of a net, or an empty string
proc net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

# Clock input of a cell of the tree
proc clock_input {inst} {
  return [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
}

# A bank gate inside a unit, or the buffer that stands in its place ahead
# of the other registers of a branch, heads a branch of its own: the tree
# builder balances neither against the other
proc inner_head {inst} {
  global clock
  if {[string match clock_split* [$inst getName]]} {
    return 1
  }
  return [expr {[[$inst getMaster] getName] eq $clock(gate_master)
    && ![string match u_clock_entry.* [$inst getName]]}]
}

# Load pins of the own root's distribution nets, or inputs of the inner
# heads with the balance cells ahead of them, each with the registers
# behind it
proc branch_heads {} {
  global fp
  set own_nets [distribution_nets [output_net [own_root]]]
  set heads {}
  foreach pin [all_registers -clock core -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] eq $fp(part_master)} {
      continue
    }
    set iterm [[[block] findInst [get_full_name $inst]] findITerm [get_property [get_property $pin liberty_port] name]]
    set found 0
    for {set depth 0} {$depth < 32 && !$found} {incr depth} {
      set net [$iterm getNet]
      if {[dict exists $own_nets [$net getName]]} {
        set found 1
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set iterm [clock_input $driver]
      if {[inner_head $driver]} {
        while {[set ahead [net_driver [$iterm getNet]]] ne "" && [string match clock_branch* [$ahead getName]]} {
          set iterm [clock_input $ahead]
        }
        set found 1
      }
    }
    if {$found} {
      dict lappend heads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }
  return $heads
}

# A branch is known by its first register, since its head changes as
# buffers go in ahead of it
proc branches {} {
  set found {}
  dict for {head sinks} [branch_heads] {
    set sinks [lsort [lmap pin $sinks {get_full_name $pin}]]
    dict set found [lindex $sinks 0] [list $head $sinks]
  }
  return $found
}

# Buffers that stand ahead of a branch, from its head on
proc padding {head} {
  set cells {}
  set inst [[block] findInst [lindex [split $head /] 0]]
  while {$inst ne "NULL" && [string match clock_branch* [$inst getName]]} {
    lappend cells [$inst getName]
    set next "NULL"
    foreach iterm [[output_net [$inst getName]] getITerms] {
      if {![$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    set inst $next
  }
  return $cells
}

# Buffers ahead of a pin, next to its cell, so that each drives a short
# wire and adds the same delay. A load under dont_touch takes none, so its
# mark is lifted for the insertion and set again.
proc delay_ahead {pin count name} {
  global clock
  set load [[block] findInst [lindex [split $pin /] 0]]
  lassign [$load getLocation] x y
  set kept [$load isDoNotTouch]
  if {$kept} {
    unset_dont_touch [$load getName]
  }
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [insert_buffer -load_pins [get_pins $pin] -buffer_cell $clock(balance_cell) \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
    lappend made [get_full_name $inst]
  }
  if {$kept} {
    set_dont_touch [$load getName]
  }
  if {[llength $made] > 0} {
    set_dont_touch $made
  }
  return $made
}

# Takes one balance cell out and joins its loads to its input's net.
# remove_buffers refuses a buffer whose loads sit on a clock gate or root,
# and a load under dont_touch takes no new net, so its mark is lifted for
# the change.
proc drop_buffer {name} {
  set inst [[block] findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $kept
    }
  }
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Delay of one balance cell, from any that stands in the structure
proc balance_delay {} {
  foreach inst [[block] getInsts] {
    if {[string match clock_balance* [$inst getName]] || [string match clock_branch* [$inst getName]]} {
      set name [$inst getName]
      return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  error "the clock structure has no balance cell"
}

# One round over the branches: early ones get cells, late ones lose theirs.
# A cell ahead of a branch adds more than one in the common chain, as it
# drives a gate or a root, so the lower count is taken and the next round
# corrects. A last round only takes cells away, so that every cell added
# is measured by a later round. Returns the cells added and removed.
proc balance_round {target step {only_remove 0}} {
  set changed 0
  dict for {key branch} [branches] {
    lassign $branch head sinks
    set middle [middle_arrival [get_pins $sinks]]
    set cells [padding $head]
    set count [expr {max(int(($target - $middle) / $step), -[llength $cells])}]
    if {$only_remove} {
      set count [expr {min($count, 0)}]
    }
    puts [format "clock: branch %-40s %4d registers at %.3f ns, %+d cells" \
      [lindex $sinks 0] [llength $sinks] $middle $count]
    if {$count > 0} {
      delay_ahead $head $count clock_branch
    } elseif {$count < 0} {
      foreach cell [lrange $cells 0 [expr {-$count - 1}]] {
        drop_buffer $cell
      }
    }
    incr changed [expr {abs($count)}]
  }
  return $changed
}

# Padding cells that legalization put farther than the limit from their
# load, which then drive a long wire and add two to three steps
proc far_padding {insts limit} {
  set far {}
  foreach inst $insts {
    if {![string match clock_branch* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {[um [expr {abs($x - $load_x) + abs($y - $load_y)}]] > $limit} {
        lappend far $inst
        break
      }
    }
  }
  return $far
}
