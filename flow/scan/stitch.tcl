# -----------------------------------------------------------------------------
# scan/stitch.tcl  Scan chains by location, lockup latches between trees
# -----------------------------------------------------------------------------

set db [ord::get_db]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# A tree is named by the net at its root, found by walking up through
# buffers, inverters and clock gates. Each hardened block is a tree of its own.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc scan_tree {clock_net} {
  set net $clock_net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|.*lgcp)_} $master]} {
      set pin [expr {[string match *lgcp* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $pin] getNet]
    } else {
      return [$net getName]
    }
  }
  return [expr {$net eq "NULL" ? "unclocked" : [$net getName]}]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# -----------------------------------------------------------------------------
# Chain elements
# -----------------------------------------------------------------------------
# Each element is {inst in_pin out_pin clock_pin tree x y}
proc scan_flops {} {
  global scan
  set elements {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    foreach pattern $scan(masters) {
      if {[string match $pattern $master]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    lassign [scan_centre $inst] x y
    set tree [scan_tree [[$inst findITerm CLK] getNet]]
    lappend elements [list $inst SCD Q CLK $tree $x $y]
  }
  return $elements
}

# Serpentine order in bands, west to east and back
proc scan_serpentine {elements} {
  global scan
  set keyed {}
  foreach element $elements {
    lassign $element inst in out clock tree x y
    set band [expr {int(floor($y / $scan(band)))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $element]
  }
  set sorted {}
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend sorted $item
  }
  foreach item [lsort -integer -index 0 $sorted] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Runs of one tree stay together, trees in the order of their first flop
proc scan_group_trees {elements} {
  set trees {}
  foreach element $elements {
    set tree [lindex $element 4]
    if {[lsearch -exact $trees $tree] < 0} {
      lappend trees $tree
    }
  }
  set keyed {}
  foreach element $elements {
    lappend keyed [list [lsearch -exact $trees [lindex $element 4]] $element]
  }
  set grouped {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend grouped [lindex $item 1]
  }
  return $grouped
}

# A first synchronizer stage is followed on its chain by its own second
# stage, which shares its clock, so that nothing but that stage ever reads
# it, not even a lockup latch at the end of a run
proc scan_pair_stages {elements} {
  global scan
  set names {}
  foreach element $elements {
    lappend names [[lindex $element 0] getName]
  }
  set partner_of {}
  set deferred {}
  foreach element $elements name $names {
    foreach pattern $scan(first_stage) {
      if {[string match $pattern $name]} {
        set wanted "[regsub {stage1.*$} $name {}]stage2"
        set index -1
        for {set other 0} {$other < [llength $names]} {incr other} {
          if {[string equal -length [string length $wanted] $wanted [lindex $names $other]]} {
            set index $other
          }
        }
        if {$index >= 0} {
          dict set partner_of $name [lindex $elements $index]
          dict set deferred [lindex $names $index] 1
        }
      }
    }
  }
  set paired {}
  foreach element $elements name $names {
    if {[dict exists $deferred $name]} {
      continue
    }
    lappend paired $element
    if {[dict exists $partner_of $name]} {
      lappend paired [dict get $partner_of $name]
    }
  }
  return $paired
}

# A first synchronizer stage never ends a segment
proc scan_fix_end {elements} {
  global scan
  set last [expr {[llength $elements] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $elements $index 0] getName]
    set first_stage 0
    foreach pattern $scan(first_stage) {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $elements
  }
  set tail [lindex $elements $index]
  return [concat [lreplace $elements $index $index] [list $tail]]
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
proc scan_output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_drive {net inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_lockup {net clock_net name x y} {
  global db scan
  set latch [odb::dbInst_create [block] [$db findMaster $scan(lockup_master)] $name]
  set tie   [odb::dbInst_create [block] [$db findMaster $scan(tie_high)] ${name}_tie]
  set high  [odb::dbNet_create [block] ${name}_high]
  set out   [odb::dbNet_create [block] ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  return $out
}

# A hop into or out of a tree of another functional clock passes an AND
# with the test mode after its lockup latch. Outside test the scan data pin
# behind it then holds still, where it would otherwise follow the other
# clock and trip the capturing flop's setup check on that pin, which the
# cell checks whatever the scan enable.
proc scan_own_clock {tree} {
  global scan
  foreach pattern [lindex $scan(lockup_gate) 2] {
    if {[string match $pattern $tree]} {
      return 1
    }
  }
  return 0
}

proc scan_lockup_gate {net name x y} {
  global db scan
  lassign $scan(lockup_gate) master port_name
  set port [[block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan lockup gate: no net on port $port_name"
  }
  set gate [odb::dbInst_create [block] [$db findMaster $master] $name]
  set out  [odb::dbNet_create [block] ${name}_x]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [$port getNet]
  [$gate findITerm X] connect $out
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  return $out
}

# Drops a net left with its driver alone: a tie cell, or a port buffer
# that the floorplan put between the tie cell and the old scan output. A
# buffer left in place would drive a net named like the port, which a
# netlist written from the layout joins to the port's own net.
proc scan_sweep {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  } elseif {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [$iterm isOutputSignal]} {
      set input "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      scan_sweep $input
    }
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
proc scan_stitch {chain elements report} {
  global scan
  set in_port  [[block] findBTerm $scan(in_port)\[$chain\]]
  set out_port [[block] findBTerm $scan(out_port)\[$chain\]]

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $scan(in_port)_$chain]
    $in_port connect $net
  }
  set old_out [$out_port getNet]
  if {$old_out ne "NULL"} {
    $out_port disconnect
  }

  set latches 0
  set previous {}
  set index 0
  foreach element $elements {
    lassign $element inst in out clock tree x y
    if {$previous ne "" && [lindex $previous 4] ne $tree} {
      # The latch is clocked by the launching element's tree and goes beside
      # that element, so that the tree builder takes it into a cluster of
      # its own branch. Beside the capturing element it was a lone sink up
      # to 1 mm from its branch, whose wire missed the clock-path
      # transition limit. The long wire is then the shift data's.
      set launch_clock [[[lindex $previous 0] findITerm [lindex $previous 3]] getNet]
      set net [scan_lockup $net $launch_clock scan_lockup_${chain}_$index \
        [lindex $previous 5] [lindex $previous 6]]
      incr latches
      if {[scan_own_clock [lindex $previous 4]] || [scan_own_clock $tree]} {
        set net [scan_lockup_gate $net scan_lockup_${chain}_${index}_gate \
          [lindex $previous 5] [lindex $previous 6]]
      }
    }
    scan_drive $net $inst $in
    set net [scan_output_net $inst $out scan_chain_${chain}_$index]
    set previous $element
    incr index
  }
  if {$scan(out_gate) ne ""} {
    set net [scan_out_gate $net $out_port $chain]
  }
  $out_port connect $net
  scan_sweep $old_out
  puts $report [format "chain %d  %5d elements  %2d lockup latches  first %s  last %s" \
    $chain [llength $elements] $latches \
    [[lindex $elements 0 0] getName] [[lindex $elements end 0] getName]]
}

# A chain's end reaches its output port through an AND with the test mode,
# so that the port is 0 outside test, as the RTL ties it, and never shows
# the state of the chain's last register. A buffer drives the port, as at
# every other port.
proc scan_out_gate {net out_port chain} {
  global db scan
  lassign $scan(out_gate) master port_name buffer_master
  set port [[block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan output gate: no net on port $port_name"
  }
  set gate [odb::dbInst_create [block] [$db findMaster $master] scan_out_gate_$chain]
  set out  [odb::dbNet_create [block] scan_out_gate_${chain}_x]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [$port getNet]
  [$gate findITerm X] connect $out
  set buffer [odb::dbInst_create [block] [$db findMaster $buffer_master] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create [block] scan_out_buffer_${chain}_x]
  [$buffer findITerm A] connect $out
  [$buffer findITerm X] connect $port_net
  set box [$out_port getBBox]
  foreach inst [list $gate $buffer] {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
  return $port_net
}

# Own flops split into equal runs, then the blocks in the order given
proc scan_build_chains {blocks report_file} {
  global scan
  set flops [scan_serpentine [scan_flops]]
  set count [llength $flops]
  set report [open $report_file w]
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $count / $scan(chains)}]
    set last  [expr {($chain + 1) * $count / $scan(chains) - 1}]
    set elements [scan_fix_end [scan_pair_stages [scan_group_trees [lrange $flops $first $last]]]]
    foreach inst $blocks {
      lassign [scan_centre $inst] x y
      lappend elements [list $inst $scan(in_port)\[$chain\] $scan(out_port)\[$chain\] \
        $scan(block_clock) block:[$inst getName] $x $y]
    }
    scan_stitch $chain $elements $report
  }
  close $report
  puts "scan stitch: $count flops in $scan(chains) chains"
}
