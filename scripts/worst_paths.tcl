# -----------------------------------------------------------------------------
# worst_paths.tcl  Worst setup and hold paths of a level, as excerpts
# -----------------------------------------------------------------------------

set check_name worst_paths
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop_input {text} {
  global check_name
  puts "FAIL input: $text"
  puts "$check_name: input unreadable"
  exit 2
}

proc readable {path what} {
  if {$path eq ""} {
    stop_input "$what is not given"
  }
  if {![file isfile $path] || ![file readable $path]} {
    stop_input "$what $path cannot be read"
  }
  return $path
}

set scan_rule "A path is scan data when it ends at an SCD pin or a scan lockup latch's D
pin, or passes a scan_in or scan_out port or partition pin. Paths from the
asynchronous reset ports (core_rst_n, presetn) are not functional paths.
Times in ns."

# Sections of a report, by their "== name" titles
proc report_sections {path} {
  set in [open $path]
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
  return $sections
}

# -----------------------------------------------------------------------------
# Summary of a level
# -----------------------------------------------------------------------------
# With SESSION_REPORTS set, no design is read. The excerpts of the sessions
# of one level are gathered into SUMMARY, and the hold excerpt is the worst
# of the fast sessions.
set session_reports [setting SESSION_REPORTS]
if {$session_reports ne ""} {
  set summary [setting SUMMARY]
  if {$summary eq ""} {
    stop_input "SUMMARY is not given"
  }
  set level [setting LEVEL]

  set blocks {}
  set problems {}
  set holds {}
  foreach path $session_reports {
    set run [file rootname [file tail $path]]
    set status_file [file rootname $path].status
    if {![file isfile $path]} {
      lappend problems "session $run wrote no report, see [file rootname $path].log"
      continue
    }
    if {[file isfile $status_file]} {
      set in [open $status_file]
      set status [string trim [read $in]]
      close $in
      if {$status ne "0"} {
        lappend problems "session $run ended with status $status, see [file rootname $path].log"
      }
    }
    set sections [report_sections $path]
    set classes [lsearch -all -inline -regexp [dict keys $sections] {^(setup|hold) }]
    if {[llength $classes] == 0} {
      lappend problems "$path holds no path section"
      continue
    }
    foreach class $classes {
      set body [string trimright [join [dict get $sections $class] \n]]
      if {![regexp -line {^\s+slack\s+([-+][0-9.]+) ns} $body -> slack]} {
        lappend problems "$path: $class holds no path"
        continue
      }
      if {[string match "hold *" $class]} {
        lappend holds [list $slack $class $body]
      } else {
        lappend blocks $body
      }
    }
  }

  if {[llength $holds]} {
    set holds [lsort -real -index 0 $holds]
    lassign [lindex $holds 0] slack class body
    set others [lmap hold [lrange $holds 1 end] {
      regexp {^hold \S+ (\S+)} [lindex $hold 1] -> mode
      format "%s %+.3f" $mode [lindex $hold 0]
    }]
    if {[llength $others]} {
      append body \n [format "  %-12s %s ns" "other modes" [join $others {, }]]
    }
    lappend blocks $body
  } else {
    lappend problems "no hold path from any session"
  }

  file mkdir [file dirname $summary]
  set out [open $summary w]
  puts $out "Worst paths of $level"
  puts $out ""
  puts $out $scan_rule
  puts $out ""
  puts $out [join $blocks \n\n]
  foreach problem $problems {
    puts $out ""
    puts $out "FAIL $problem"
  }
  close $out
  foreach problem $problems {
    puts "FAIL $problem"
  }
  if {[llength $problems]} {
    puts "$check_name: $level summary incomplete, $summary"
    exit 1
  }
  puts "$check_name: $level, [llength $blocks] paths, $summary"
  exit 0
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# Setup at slow and hold at fast, one mode and corner a session
set level [setting LEVEL flat]
if {$level ni {prx_part prx_top flat}} {
  stop_input "LEVEL is $level, not prx_part, prx_top or flat"
}
switch -- [setting CORNER slow] {
  slow    {set side max}
  fast    {set side min}
  default {stop_input "corner [setting CORNER]: setup is reported at slow and hold at fast"}
}

if {$level eq "flat"} {
  set flat_load_only 1
  source $root/scripts/flat_timing.tcl

  # The flat script walks the levels in a variable of the same name
  set level flat
  set inputs [list \
    "top netlist"          $top_netlist \
    "partition netlist"    $part_netlist \
    "top parasitics"       $top_spef \
    "partition parasitics" $part_spef \
    "constraints"          $sdc_file]
} else {
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      stop_input "$name is not set"
    }
  }
  source $root/flow/config/common.tcl
  source $root/flow/config/scan.tcl
  source $root/flow/config/${level}_floorplan.tcl

  set mode        [setting MODE func_a]
  set corner_name [setting CORNER slow]
  if {![info exists corner($corner_name)]} {
    stop_input "corner $corner_name is none of [lsort [array names corner]]"
  }
  lassign $corner($corner_name) cell_suffix sram_suffix

  if {$level eq "prx_part"} {
    set netlist [readable [setting PART_NETLIST build/prx_part/final/prx_part.v] "partition netlist"]
    set spef    [readable [setting PART_SPEF] "partition parasitics"]
  } else {
    set netlist [readable [setting TOP_NETLIST build/prx_top/final/prx_top.v] "top netlist"]
    set spef    [readable [setting TOP_SPEF] "top parasitics"]
  }
  set sdc_file [readable [setting SDC_FILE constraints/${level}_$mode.sdc] "constraints"]
  set inputs [list "netlist" $netlist "parasitics" $spef "constraints" $sdc_file]

  set libraries [list $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach macro $design(macros) {
    lappend libraries $kit(sram)/lib/${macro}_$sram_suffix.lib
  }
  foreach library $libraries {
    readable $library Liberty
  }

  # The top is timed on the partition's func_a view of the corner in every
  # mode, as sign-off times it. A view of another corner reads without
  # complaint, so its library name is checked first.
  if {$level eq "prx_top"} {
    set part_view [readable [setting PART_VIEW build/prx_part/views/prx_part_$corner_name.lib] "partition view"]
    lappend inputs "partition view" $part_view
    set in [open $part_view]
    set head [read $in 2000]
    close $in
    if {![regexp -line {^\s*library\s*\(\s*"?([^\s")]+)"?\s*\)} $head -> view_library]} {
      stop_input "$part_view has no Liberty library header"
    }
    if {![string match *_$corner_name $view_library]} {
      stop_input "$part_view holds library $view_library, not a $corner_name view"
    }
    lappend libraries $part_view
  }

  set in [open $spef]
  set head [read $in 4000]
  close $in
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    stop_input "$spef has no SPEF header"
  }
  if {$divider ne "/"} {
    stop_input "$spef divides names with $divider"
  }

  foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
      stop_input "$library: $message"
    }
  }
  if {[catch {
    read_verilog $netlist
    link_design $level
  } message]} {
    stop_input "$netlist does not link: $message"
  }

  # Parasitics before and after the constraints, as in the flat session
  if {[catch {read_spef $spef} message]} {
    stop_input "parasitics: $message"
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    stop_input "$sdc_file: $message"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef

  # Drivers without a wire count only where their net has a load
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    }
  }
  set missing {}
  foreach name $unannotated {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {[llength $net] && [llength [concat \
        [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      lappend missing $name
    }
  }
}

if {[llength $missing]} {
  stop_input "[llength $missing] loaded nets without parasitics, [lindex $missing 0] first"
}
if {[llength [all_clocks]] == 0} {
  stop_input "$sdc_file defines no clock"
}

set report [setting REPORT build/checks/worst_paths/${level}_${mode}_$corner_name.rpt]

# -----------------------------------------------------------------------------
# Scan data
# -----------------------------------------------------------------------------
# A path is scan data when it ends at an SCD pin or at the D pin of a scan
# lockup latch, or when any point of it is a scan_in or scan_out port or
# partition pin. Every other path is functional.
proc scan_data {path_end} {
  global scan
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string match */SCD $end]} {
    return 1
  }
  set end_pin [get_pins -quiet $end]
  if {[llength $end_pin] && [string match */D $end]
      && [get_property [get_cells -of_objects $end_pin] ref_name] eq $scan(lockup_master)} {
    return 1
  }
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp "(^|/)($scan(in_port)|$scan(out_port))(\\\[\\d+\\\])?\$" $name]} {
      return 1
    }
  }
  return 0
}

# Paths from the asynchronous reset ports are bounded by the SDC and timed
# by the reset check, not clocked
proc reset_start {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  return [expr {$start in {core_rst_n presetn}}]
}

# The worst path of a kind, read through the path ends in slack order with
# one path an endpoint, in ever longer lists until one is found or every
# endpoint has been seen
proc worst_of {side kind} {
  foreach count {200 2000 20000 200000} {
    set path_ends [find_timing_paths -path_delay $side -group_path_count $count \
                     -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $path_ends {
      set scan_path [scan_data $path_end]
      if {$kind eq "functional" && [reset_start $path_end]} {
        continue
      }
      if {$kind eq "all" || ($kind eq "scan") == $scan_path} {
        return $path_end
      }
    }
    if {[llength $path_ends] < $count} {
      break
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Excerpt
# -----------------------------------------------------------------------------
# The path is reported again from its startpoint to its endpoint, which
# gives the worst path between the two, and the report must show the slack
# of the path found.
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# A stage is a cell, from its input pin to its output, or a wire, from the
# driver to the pin shown
proc stage_name {pin cell} {
  if {$cell eq "in"} {
    return [list port "port $pin"]
  }
  if {$cell eq "out"} {
    return [list wire "wire to port $pin"]
  }
  set object [get_pins -quiet $pin]
  if {[llength $object] && [get_property $object direction] eq "input"} {
    return [list wire "wire to $pin"]
  }
  return [list cell "$pin ($cell)"]
}

proc excerpt {side path_end title} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  with_output_to_variable text [list report_checks -path_delay $side \
    -from [pin_or_port $start] -to [pin_or_port $end] \
    -fields {input_pins} -digits 3 -format full]

  # A long name puts its description on a line of its own
  array set found {start_line "" end_line "" launch "" input_delay "" capture ""
                   bound "" uncertainty "" check "" arrival "" shown ""}
  set stages {}
  set heading ""
  set phase launch
  foreach line [split $text \n] {
    if {[regexp {^(Start|End)point: (.+)$} $line -> heading name]} {
      set found([string tolower $heading]_line) $name
      continue
    }
    if {$heading ne "" && [regexp {^\s+(\(.+\))$} $line -> kind]} {
      append found([string tolower $heading]_line) " $kind"
      continue
    }
    set heading ""
    set number {-?[0-9.]+}
    if {[regexp "^\\s*($number)\\s+data arrival time" $line -> value]} {
      if {$phase eq "launch"} {
        set found(arrival) $value
      }
      set phase capture
    } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)" $line -> value]} {
      set found(shown) $value
      break
    } elseif {$phase eq "launch"} {
      if {[regexp "^\\s*($number)\\s+($number)\\s+\[v^\]\\s+input external delay" $line -> delay time]} {
        set found(input_delay) $delay
        set found(launch) [expr {$time - $delay}]
      } elseif {[regexp "^\\s*($number)\\s+($number)\\s+\[v^\]\\s+(\\S+)\\s+\\((\\S+)\\)" $line -> delay time pin cell]} {
        if {$found(launch) eq ""} {
          set found(launch) [expr {$time - $delay}]
        }
        lappend stages [list $delay {*}[stage_name $pin $cell]]
      }
    } else {
      if {[regexp "^\\s*$number\\s+($number)\\s+clock network delay" $line -> time]} {
        set found(capture) $time
      } elseif {[regexp "^\\s*($number)\\s+$number\\s+clock uncertainty" $line -> delay]} {
        set found(uncertainty) $delay
      } elseif {[regexp "^\\s*($number)\\s+$number\\s+(max_delay|min_delay)$" $line -> delay]} {
        set found(bound) $delay
      } elseif {[regexp "^\\s*($number)\\s+$number\\s+(library \\S+ time|\\S+ time|output external delay|time borrowed from endpoint)$" $line -> delay what]} {
        set found(check) [format "%s %.3f ns" $what $delay]
      }
    }
  }
  if {$found(shown) eq "" || $found(start_line) eq "" || $found(launch) eq "" || [llength $stages] < 2} {
    return -code error "$title: the path from $start to $end was not reported again"
  }
  if {abs($found(shown) - $slack) > 0.0015} {
    return -code error "$title: the path from $start to $end reads slack $found(shown) again, not [format %.3f $slack]"
  }

  regexp {\((.+)\)$} $found(start_line) -> start_kind
  regexp {\((.+)\)$} $found(end_line) -> end_kind
  set launch [format "clock at %.3f ns" $found(launch)]
  if {$found(input_delay) ne ""} {
    append launch [format ", input delay %.3f ns" $found(input_delay)]
  }
  if {$found(bound) ne ""} {
    set capture [format "%s %.3f ns without clock latency" [expr {$side eq "max" ? "max_delay" : "min_delay"}] $found(bound)]
  } elseif {$found(capture) ne ""} {
    set capture [format "clock at %.3f ns" $found(capture)]
  } else {
    set capture "no clock"
  }
  if {$found(uncertainty) ne ""} {
    append capture [format ", uncertainty %.3f" $found(uncertainty)]
  }
  if {$found(check) ne ""} {
    append capture ", $found(check)"
  }

  # The startpoint's own line carries no delay of the path
  set stages [lrange $stages 1 end]
  set cells [llength [lsearch -all -index 1 $stages cell]]
  set data_path [expr {$found(arrival) - $found(launch) - ($found(input_delay) eq "" ? 0 : $found(input_delay))}]

  set lines [list $title]
  lappend lines [format "  %-12s %s (%s)" startpoint $start [expr {[info exists start_kind] ? $start_kind : "-"}]]
  lappend lines [format "  %-12s %s (%s)" endpoint $end [expr {[info exists end_kind] ? $end_kind : "-"}]]
  lappend lines [format "  %-12s %+.3f ns, arrival %.3f, required %.3f" slack $slack $found(arrival) [expr {$found(arrival) + $slack * ($side eq "max" ? 1 : -1)}]]
  lappend lines [format "  %-12s %s" launch $launch]
  lappend lines [format "  %-12s %s" capture $capture]
  lappend lines [format "  largest stages of %d %s, %.3f ns from the startpoint" $cells [expr {$cells == 1 ? "cell" : "cells"}] $data_path]
  set shown [lsearch -all -inline -not -exact -real -index 0 $stages 0.0]
  foreach stage [lrange [lsort -real -decreasing -index 0 $shown] 0 3] {
    lassign $stage delay kind name
    lappend lines [format "    %7.3f  %s" $delay $name]
  }
  return [join $lines \n]
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
if {$side eq "max"} {
  set classes [list \
    functional "setup functional $mode $corner_name" "Setup, $mode, $corner_name, functional" \
    scan       "setup scan $mode $corner_name"       "Setup, $mode, $corner_name, scan data"]
} else {
  set classes [list \
    all "hold all $mode $corner_name" "Hold, $corner_name, worst in $mode"]
}

set sections {}
set problems {}
foreach {kind section title} $classes {
  set path_end [worst_of $side $kind]
  if {$path_end eq ""} {
    lappend problems "$level $mode $corner_name: no $kind path for [lindex $section 0]"
    continue
  }
  if {$kind eq "all"} {
    append title [expr {[scan_data $path_end] ? ", scan data" : ", functional"}]
  }
  if {[catch {excerpt $side $path_end $title} text]} {
    lappend problems $text
    continue
  }
  lappend sections $section $text
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Worst paths of $level, mode $mode, corner $corner_name"
puts $out ""
foreach {label path} $inputs {
  puts $out [format "%-22s %s" $label $path]
}
puts $out ""
puts $out $scan_rule
foreach {section text} $sections {
  puts $out ""
  puts $out "== $section"
  puts $out $text
}
puts $out ""
puts $out "== verdict"
foreach problem $problems {
  puts $out "FAIL $problem"
  puts "FAIL $problem"
}
puts $out [expr {[llength $problems] ? "FAIL" : "PASS"}]
close $out

if {[llength $problems]} {
  puts "$check_name: $level $mode $corner_name, [llength $problems] classes not reported"
  exit 1
}
foreach {section text} $sections {
  regsub -all {\s+} [string trim [lindex [split $text \n] 3]] " " slack_line
  puts "PASS $section: $slack_line"
}
puts "$check_name: $level $mode $corner_name, $report"
exit 0
