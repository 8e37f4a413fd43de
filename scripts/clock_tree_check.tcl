# -----------------------------------------------------------------------------
# clock_tree_check.tcl  Flat insertion delay and skew by domain
# -----------------------------------------------------------------------------

set check_name clock_tree_check
set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set insertion_limit 5.1
set part_skew_limit 0.6
set block_skew_limit 0.8
set report [setting REPORT build/checks/clock_tree/${mode}_$corner_name.rpt]

# Only the functional modes carry the limits, scan_shift is listed
set limited [expr {$mode in {func_a func_b}}]

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Each sink is found under the clock and source edge that clock it, and
# its arrival for that edge is read back as early:late, less the edge's
# time at the source. A falling-edge synchronizer so counts from the fall
# of its clock at the port.
set latches {}
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set latches [get_full_name $pin] 1
}

set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach edge {rise fall} symbol {^ v} edge_time [list 0.0 $fall_time] {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      set name [get_full_name $pin]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match RM_IHPSG13_* $master]} {
        set kind sram
      } elseif {[dict exists $latches $name]} {
        set kind latch
      } else {
        set kind flop
      }

      with_output_to_variable text [list report_arrival -digits 4 $pin]
      set found 0
      set head "($clock_name $symbol) "
      foreach line [split $text \n] {
        if {[string first $head $line] != 0
            || ![regexp { r (\S+) f (\S+)$} $line -> rise fall]} {
          continue
        }
        foreach pair [list $rise $fall] {
          if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $pair -> early late]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        continue
      }

      set group top
      regexp {^(u_part\d+)/} $name -> group
      lappend sinks [list $clock_name $group $kind \
        [expr {$early - $edge_time}] [expr {$late - $edge_time}] $name]
    }
  }
}
if {[llength $sinks] == 0} {
  stop_input "no clocked sink found"
}

# -----------------------------------------------------------------------------
# Figures by domain and group
# -----------------------------------------------------------------------------
proc spread {rows} {
  set lates [lsort -real [lmap row $rows {lindex $row 4}]]
  set least [lindex $lates 0]
  set most [lindex $lates end]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  return [list [llength $lates] $least $mean $most [expr {$most - $least}]]
}

proc select {rows args} {
  set kept {}
  foreach row $rows {
    lassign $row clock_name group kind
    set ok 1
    foreach {field pattern} $args {
      if {![string match $pattern [set $field]]} {
        set ok 0
      }
    }
    if {$ok} {
      lappend kept $row
    }
  }
  return $kept
}

set clock_names [lsort -unique [lmap row $sinks {lindex $row 0}]]
set groups [lsort -dictionary -unique [lmap row $sinks {lindex $row 1}]]
set figures {}
foreach clock_name $clock_names {
  foreach group $groups {
    foreach kind {flop sram latch} {
      set rows [select $sinks clock_name $clock_name group $group kind $kind]
      if {[llength $rows]} {
        lappend figures [list $clock_name $group $kind {*}[spread $rows]]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
set failures 0
set results {}
proc result {ok text} {
  global failures results
  if {$ok} {
    set line "PASS $text"
  } else {
    incr failures
    set line "FAIL $text"
  }
  lappend results $line
  puts $line
}

# Latches are listed, while the limits hold for flop and SRAM clock pins
if {$limited} {
  set core [concat [select $sinks clock_name core kind flop] [select $sinks clock_name core kind sram]]
  if {[llength $core] == 0} {
    stop_input "no core sink found in $mode"
  }
  lassign [spread $core] count least mean most skew
  set latest [lindex [lsort -real -index 4 $core] end]
  result [expr {$most <= $insertion_limit}] [format "%s %s core insertion %.3f ns at most %.1f, at %s" \
    $mode $corner_name $most $insertion_limit [lindex $latest 5]]
  result [expr {$skew <= $block_skew_limit}] [format "%s %s core skew across the block %.3f ns at most %.1f, %.3f to %.3f ns over %d pins" \
    $mode $corner_name $skew $block_skew_limit $least $most $count]
  foreach group $parts {
    set rows [select $core group $group]
    if {[llength $rows] == 0} {
      result 0 "$mode $corner_name: $group has no core sink"
      continue
    }
    lassign [spread $rows] count least mean most skew
    result [expr {$skew <= $part_skew_limit}] [format "%s %s core skew in %s %.3f ns at most %.1f, %.3f to %.3f ns over %d pins" \
      $mode $corner_name $group $skew $part_skew_limit $least $most $count]
  }
  # The tree is balanced to 5.1 ns at the slow corner, so there every core
  # sink must also lie within the block's skew limit below it
  if {$corner_name eq "slow"} {
    lassign [spread $core] count least mean most skew
    set earliest [lindex [lsort -real -index 4 $core] 0]
    set floor [expr {$insertion_limit - $block_skew_limit}]
    result [expr {$least >= $floor - 1e-6}] [format "%s %s core insertion %.3f ns at least %.1f, at %s" \
      $mode $corner_name $least $floor [lindex $earliest 5]]
    set balance [format "%s %s core earliest, mean and latest %.3f, %.3f and %.3f ns against the balance point of %.1f ns" \
      $mode $corner_name $least $mean $most $insertion_limit]
    lappend results "     $balance"
    puts "     $balance"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock arrivals of prx_top from the clock ports, mode $mode, corner $corner_name"
puts $out ""
puts $out "Arrivals are late unless named early, in ns, with the source edge of each sink taken off."
if {!$limited} {
  puts $out "This mode is listed only, the limits hold in func_a and func_b."
}
puts $out ""
puts $out "== summary"
puts $out [format "%-10s %-8s %-6s %7s %8s %8s %8s %8s" domain group kind pins min mean max skew]
foreach row $figures {
  puts $out [format "%-10s %-8s %-6s %7d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts $out ""
puts $out "== limits"
if {!$limited} {
  puts $out "none in $mode"
}
foreach line $results {
  puts $out $line
}
puts $out ""
puts $out "== sinks"
puts $out [format "%-10s %-8s %-6s %8s %8s  %s" domain group kind early late pin]
set ordered [lsort -index 0 [lsort -dictionary -index 1 [lsort -real -index 4 $sinks]]]
foreach row $ordered {
  puts $out [format "%-10s %-8s %-6s %8.3f %8.3f  %s" {*}$row]
}
close $out

puts "$check_name: $mode $corner_name, [llength $sinks] sinks of [join $clock_names {, }], $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
