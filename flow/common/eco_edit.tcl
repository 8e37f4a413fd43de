# -----------------------------------------------------------------------------
# common/eco_edit.tcl  Spare-cell edits of a metal-only ECO
# -----------------------------------------------------------------------------

set eco(touched)   {}
set eco(used)      {}
set eco(joins)     {}
set eco(endpoints) {}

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

proc eco_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  return $inst
}

proc eco_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Of the nets that carry a signal, the one nearest to a point with room for
# one more load. A net that reaches a port is left alone.
proc eco_copy_near {names point} {
  global eco
  lassign $point px py
  set best ""
  foreach name $names {
    set net [eco_net $name]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [eco_loads $net]
    if {[llength $loads] >= $eco(fanout)} {
      continue
    }
    set distance ""
    foreach iterm [concat $loads [list [$net getFirstOutput]]] {
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [eco_pin_point $iterm] x y
      set here [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
      }
    }
    if {$distance ne "" && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no copy of {$names} has room for a load"
  }
  return [lindex $best 0]
}

# Of the nets that carry a signal, the one that the timer sees settle first
# at the session's corner, among those with room for one more load. Ties
# go to the nearest.
proc eco_copy_first {names point} {
  global eco
  lassign $point px py
  set best ""
  foreach name $names {
    set net [eco_net $name]
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || [llength [eco_loads $net]] >= $eco(fanout)} {
      continue
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    lassign [eco_pin_point $driver] x y
    set key [list [format %.3f $arrival] [expr {abs($x - $px) + abs($y - $py)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 1 0]
        || ([lindex $key 0] == [lindex $best 1 0] && [lindex $key 1] < [lindex $best 1 1])} {
      set best [list $net $key]
    }
  }
  if {$best eq ""} {
    error "eco: no copy of {$names} has room for a load"
  }
  return [lindex $best 0]
}

# The unused spare of a kind nearest to a point
proc eco_spare {master point} {
  global eco
  lassign $point px py
  set best ""
  foreach inst [insts_of_master $master] {
    set name [$inst getName]
    if {![string match spare_* $name] || [lsearch -exact $eco(used) $name] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no spare $master left"
  }
  set inst [lindex $best 0]
  lappend eco(used) [$inst getName]
  return $inst
}

# A pin moved to a net. The net it leaves, a tie net as a rule, is routed
# again too.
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
    lappend eco(joins) [list [$inst getName] $pin [$net getName]]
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

# Worst setup and hold slack through each of the ECO's pins, at each
# loaded corner
proc eco_endpoint_slacks {} {
  global eco
  set slacks [dict create]
  foreach name $eco(endpoints) {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      error "eco: no pin $name"
    }
    foreach corner $::loaded_corners {
      set scene [expr {[llength $::loaded_corners] > 1 ? [list -corner $corner] : {}}]
      foreach {check delay} {setup max hold min} {
        set slack "-"
        foreach path [find_timing_paths -through $pins -path_delay $delay {*}$scene -group_path_count 1] {
          set slack [format %.3f [get_property $path slack]]
        }
        dict set slacks [list $name $corner $check] $slack
      }
    }
  }
  return $slacks
}
