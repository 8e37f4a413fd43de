# -----------------------------------------------------------------------------
# reset_check.tcl  Reset assertion delay to res_valid and afe_convert
# -----------------------------------------------------------------------------

set check_name reset_check
set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Specification section 6.2, from the fall of core_rst_n
set assertion_limit 5.0
set reset_port core_rst_n
set outputs {res_valid afe_convert}
set report [setting REPORT build/checks/reset/${mode}_$corner_name.rpt]

if {[llength [get_ports -quiet $reset_port]] == 0} {
  stop_input "$top_netlist has no port $reset_port"
}
foreach output $outputs {
  if {[llength [get_ports -quiet $output]] == 0} {
    stop_input "$top_netlist has no port $output"
  }
}

# -----------------------------------------------------------------------------
# Assertion paths
# -----------------------------------------------------------------------------
# The port reset holds both outputs low through a gate ahead of their port
# buffers (specification 6.2), and that path alone is timed. The flops'
# clear arcs stay out, as the timer leaves them by default, because the
# core reset clears the output registers only once core has stopped, long
# after the gate. The SDC bounds the port with a max delay against the
# output delays, so the paths are taken unconstrained as well and judged on
# arrival alone. A few paths per port are read, because the order is by
# slack, not by arrival.
proc assertion_paths {output} {
  global reset_port
  with_output_to_variable text [list report_checks -fall_from [get_ports $reset_port] \
    -to [get_ports $output] -path_delay max -unconstrained -format full \
    -group_path_count 5 -endpoint_path_count 5 -fields {slew cap fanout} -digits 3]

  set paths {}
  set chunk {}
  foreach line [concat [split $text \n] Startpoint:] {
    if {[string match Startpoint:* $line] && [llength $chunk]} {
      lappend paths [join $chunk \n]
      set chunk {}
    }
    if {[llength $chunk] || [string match Startpoint:* $line]} {
      lappend chunk $line
    }
  }
  return $paths
}

# The figure counts from the edge at the port, so any input delay on the
# reset port is taken off the arrival
proc arrival {path} {
  set edge 0.0
  set found 0
  foreach line [split $path \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set found 1
      break
    }
  }
  if {!$found} {
    return ""
  }
  return [expr {$time - $edge}]
}

set figures {}
foreach output $outputs {
  set worst ""
  set worst_path ""
  set count 0
  foreach path [assertion_paths $output] {
    set time [arrival $path]
    if {$time eq ""} {
      continue
    }
    incr count
    if {$worst eq "" || $time > $worst} {
      set worst $time
      set worst_path $path
    }
  }
  dict set figures $output [list $worst $count $worst_path]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Reset assertion of prx_top from $reset_port, mode $mode, corner $corner_name"
puts $out ""
puts $out "Times are in ns from the fall of $reset_port to the fall of each output,"
puts $out "through the gate that holds it low, with the flops' clear arcs left out."
puts $out "The rise of $reset_port only lets the registers through again, so it is"
puts $out "not timed."
puts $out ""
puts $out "== summary"
puts $out [format "%-12s %9s %9s %6s" output arrival limit paths]
foreach output $outputs {
  lassign [dict get $figures $output] worst count
  if {$worst eq ""} {
    puts $out [format "%-12s %9s %9.1f %6d" $output none $assertion_limit $count]
  } else {
    puts $out [format "%-12s %9.3f %9.1f %6d" $output $worst $assertion_limit $count]
  }
}
foreach output $outputs {
  puts $out ""
  puts $out "== $output"
  set path [lindex [dict get $figures $output] 2]
  if {$path eq ""} {
    puts $out "no path from $reset_port"
  } else {
    puts $out [string trimright $path]
  }
}
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# The figures are taken from the report as written, so that a summary row
# or path the report does not hold cannot pass
set in [open $report]
set text [read $in]
close $in

set sections {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^== (.+)$} $line -> section]} {
    dict set sections $section {}
  } elseif {$section ne ""} {
    dict lappend sections $section $line
  }
}
if {![dict exists $sections summary]} {
  puts "FAIL report: summary missing"
  puts "$check_name: report unreadable"
  exit 2
}

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    incr failures
    puts "FAIL $text"
  }
}

foreach output $outputs {
  set shown ""
  foreach line [dict get $sections summary] {
    if {[regexp "^$output\\s+(\\S+)\\s" $line -> shown]} {
      break
    }
  }
  set body ""
  if {[dict exists $sections $output]} {
    set body [join [dict get $sections $output] \n]
  }
  if {$shown eq "" || $shown eq "none" || ![regexp {data arrival time} $body]} {
    result 0 "$mode $corner_name $output: no path from the fall of $reset_port"
    continue
  }
  result [expr {$shown <= $assertion_limit}] [format "%s %s %s low %.3f ns after %s falls, at most %.1f" \
    $mode $corner_name $output $shown $reset_port $assertion_limit]
}

puts "$check_name: $mode $corner_name, [llength $outputs] outputs, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
