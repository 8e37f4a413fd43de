# -----------------------------------------------------------------------------
# reset_reach.tcl  Reset arrival at flops that trip at assertions
# -----------------------------------------------------------------------------

set check_name reset_reach
set flat_load_only 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts flat_timing.tcl]

set run_dir [readable [file join [setting RUN_DIR] seed1.judge] "judged run"]
set run_dir [file dirname $run_dir]
set window 20.0

# Assertions of core_rst_n in the judged run
set in [open $run_dir/seed1.judge]
set events {}
foreach line [split [read $in] \n] {
  if {[regexp {core_rst_n 0 at ([0-9.]+) ns} $line -> time]} {
    lappend events $time
  }
}
close $in
set events [lsort -unique -real $events]

# Violations within the window after each
set in [open [readable $run_dir/seed1.timing.tsv "timing-check table"]]
gets $in header
if {$header ne "time_ps\tinstance\tcell\tcheck"} {
  stop_input "$run_dir/seed1.timing.tsv has the header '$header'"
}
set rows {}
while {[gets $in line] >= 0} {
  lassign [split $line \t] time_ps instance cell check
  set time [expr {$time_ps / 1000.0}]
  foreach event $events {
    set after [expr {$time - $event}]
    if {$after >= 0 && $after <= $window} {
      lappend rows [list [string map {prx_switch_tb.dut. ""} $instance] $after $check]
    }
  }
}
close $in

# The clear arcs carry the assertion to each flop's reset pin
set ::sta_preset_clear_arcs_enabled 1
proc reset_arrival {pin} {
  with_output_to_variable text [list report_checks -fall_from [get_ports core_rst_n] -to $pin \
    -path_delay max -unconstrained -format full -digits 3]
  set edge 0.0
  foreach line [split $text \n] {
    regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line -> edge
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      return [expr {$time - $edge}]
    }
  }
  return ""
}

set report [setting REPORT $run_dir/reset_reach.rpt]
set out [open $report w]
puts $out "Reset arrival at each flop that tripped a check within $window ns of a core_rst_n"
puts $out "assertion, mode $mode, corner $corner_name, from $run_dir"
puts $out "Times in ns after the assertion; reset is the latest fall at RESET_B (clear arcs, derated)"
puts $out ""
puts $out [format "%-60s %-8s %8s %8s  %s" instance check check_at reset state]
set counts [dict create held 0 late 0 none 0]
foreach row [lsort -real -index 1 $rows] {
  lassign $row instance after check
  if {[regexp {^(u_part\d+)\.(.*)$} $instance -> part rest]} {
    set name "$part/[string map {[ \\[ ] \\]} $rest]"
  } else {
    set name [string map {[ \\[ ] \\]} $instance]
  }
  set pin [get_pins -quiet $name/RESET_B]
  set arrival [expr {[llength $pin] ? [reset_arrival $pin] : ""}]
  if {$arrival eq ""} {
    set state "no reset path"
    dict incr counts none
  } elseif {$arrival <= $after} {
    set state "held in reset"
    dict incr counts held
  } else {
    set state [format "reset %.3f ns later" [expr {$arrival - $after}]]
    dict incr counts late
  }
  puts $out [format "%-60s %-8s %8.3f %8s  %s" $instance [string trimleft $check \$] $after \
    [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}] $state]
}
puts $out ""
puts $out [format "reset_reach: %d violations after %d assertions, %d held in reset, %d reset later, %d without a reset path" \
  [llength $rows] [llength $events] [dict get $counts held] [dict get $counts late] [dict get $counts none]]
close $out
puts [exec tail -1 $report]
