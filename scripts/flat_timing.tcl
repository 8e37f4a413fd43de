# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the block, one mode and corner
# -----------------------------------------------------------------------------

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

if {![info exists check_name]} {
  set check_name flat_timing
}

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

# -----------------------------------------------------------------------------
# Kit and corner
# -----------------------------------------------------------------------------
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    stop_input "$name is not set"
  }
}
source $root/flow/config/common.tcl
source $root/flow/config/scan.tcl
set macros {}
foreach level {prx_part prx_top} {
  source $root/flow/config/${level}_floorplan.tcl
  lappend macros {*}$design(macros)
}

set mode        [setting MODE func_a]
set corner_name [setting CORNER slow]
if {![info exists corner($corner_name)]} {
  stop_input "corner $corner_name is none of [lsort [array names corner]]"
}
lassign $corner($corner_name) cell_suffix sram_suffix

# -----------------------------------------------------------------------------
# Parasitics of one level
# -----------------------------------------------------------------------------
# With EXTRACT_DEF set, the session only extracts that routed level, in
# OpenROAD, and writes EXTRACT_OUT_CORNER.spef for every corner. The kit's
# rules are nominal, so the capacitance unit is scaled by the spread of the
# kit's other rule sets to give max RC at slow and min RC at fast.
set rc_scale(slow) 1.12
set rc_scale(typ)  1
set rc_scale(fast) 0.88

set extract_def [setting EXTRACT_DEF]
if {$extract_def ne ""} {
  readable $extract_def DEF
  set rules [readable [setting EXTRACT_RULES \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules] "extraction rules"]
  set out [setting EXTRACT_OUT]
  if {$out eq ""} {
    stop_input "EXTRACT_OUT is not given"
  }
  file mkdir [file dirname $out]

  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach macro $macros {
    read_lef $kit(sram)/lef/$macro.lef
  }
  foreach lef [setting EXTRACT_LEF] {
    read_lef [readable $lef LEF]
  }
  if {[catch {read_def $extract_def} message]} {
    stop_input $message
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $out.raw

  set in [open $out.raw]
  set text [read $in]
  close $in
  file delete $out.raw
  if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
    stop_input "$extract_def gave no routed net"
  }
  foreach name [lsort [array names rc_scale]] {
    set file [open ${out}_$name.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_scale($name) PF"] $text]
    close $file
    puts "$check_name: wrote ${out}_$name.spef"
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set top_netlist  [readable [setting TOP_NETLIST  build/prx_top/final/prx_top.v] "top netlist"]
set part_netlist [readable [setting PART_NETLIST build/prx_part/final/prx_part.v] "partition netlist"]
set top_spef     [readable [setting TOP_SPEF] "top parasitics"]
set part_spef    [readable [setting PART_SPEF] "partition parasitics"]
set sdc_file     [readable [setting SDC_FILE constraints/prx_top_$mode.sdc] "constraints"]
set report       [setting REPORT build/checks/flat_timing/${mode}_$corner_name.rpt]

set libraries [list $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach macro $macros {
  lappend libraries $kit(sram)/lib/${macro}_$sram_suffix.lib
}
foreach library $libraries {
  readable $library Liberty
}

# A name with a slash would be split into a path, so only that divider is read
foreach spef [list $top_spef $part_spef] {
  set in [open $spef]
  set head [read $in 4000]
  close $in
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    stop_input "$spef has no SPEF header"
  }
  if {$divider ne "/"} {
    stop_input "$spef divides names with $divider"
  }
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# Run this in sta. OpenROAD flattens the partitions when it links, and with
# -hier it left 60,000 of their loaded nets without parasitics.
if {[llength [info commands read_lef]]} {
  stop_input "run in sta, OpenROAD does not read a partition's SPEF by -path"
}
foreach library $libraries {
  read_liberty $library
}
if {[catch {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design prx_top
} message]} {
  stop_input "netlists do not link: $message"
}

set parts {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq "prx_part"} {
    lappend parts [get_full_name $cell]
  }
}
set parts [lsort -dictionary $parts]
if {[llength $parts] == 0} {
  stop_input "$top_netlist holds no prx_part instance"
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
# The SDC asks for clock arrivals, and the timer then keeps each net's
# reduced model, so the parasitics are read before it and again after it.
proc read_parasitics {} {
  global top_spef part_spef parts
  read_spef $top_spef
  foreach part $parts {
    read_spef -path $part $part_spef
  }
}

if {[catch {read_parasitics} message]} {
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
read_parasitics

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------
# Unused SRAM outputs and unread ports have no wire, so a driver counts as
# missing parasitics only where its net has a load
proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return 0
  }
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially} $line -> partial]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
set missing {}
foreach name $unannotated {
  if {[has_load $name]} {
    lappend missing $name
  }
}

# The clock tree check reads the same session and goes on from here
if {[info exists flat_load_only] && $flat_load_only} {
  return
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Shift paths of the scan chains are timed in every mode, and are counted
# apart so that functional paths can be told from them
proc scan_path {path_end} {
  global scan
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  foreach point [list $start $end] {
    set pin [get_pins -quiet $point]
    if {[llength $pin] && [get_property [get_cells -of_objects $pin] ref_name] eq $scan(lockup_master)} {
      return 1
    }
  }
  return [expr {[string match */SCD $end] || [string match "$scan(in_port)\\\[*" $start]
      || [string match "$scan(out_port)\\\[*" $end]}]
}

# Endpoints within 1 ns of failing give the worst and total slack
set window 1.0

proc side_slack {side} {
  global window
  set all [list 1e9 0.0 0]
  set functional [list 1e9 0.0 0]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $window] {
    set slack [get_property $path_end slack]
    set kinds all
    if {![scan_path $path_end]} {
      lappend kinds functional
    }
    foreach kind $kinds {
      lassign [set $kind] worst total count
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
      set $kind [list $worst $total $count]
    }
  }

  # With no end of a kind inside the window, the worst few ends of each
  # path group give its worst slack
  if {[lindex $all 0] == 1e9 || [lindex $functional 0] == 1e9} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 50 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      lset all 0 [expr {min([lindex $all 0], $slack)}]
      if {![scan_path $path_end]} {
        lset functional 0 [expr {min([lindex $functional 0], $slack)}]
      }
    }
  }
  return [list $all $functional]
}

set rows {}
foreach side {max min} label {setup hold} {
  lassign [side_slack $side] all functional
  lappend rows [list $label all {*}$all] [list $label functional {*}$functional]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Flat timing of prx_top, mode $mode, corner $corner_name"
puts $out ""
puts $out [format "%-22s %s" "top netlist" $top_netlist]
puts $out [format "%-22s %s" "partition netlist" $part_netlist]
puts $out [format "%-22s %s" "top parasitics" $top_spef]
puts $out [format "%-22s %s" "partition parasitics" $part_spef]
puts $out [format "%-22s %s" "constraints" $sdc_file]
puts $out [format "%-22s %s" "partitions" $parts]
puts $out ""
puts $out "== annotation"
puts $out [format "%-34s %6d" "drivers without parasitics" [llength $unannotated]]
puts $out [format "%-34s %6d" "of them with loads" [llength $missing]]
puts $out [format "%-34s %6d" "drivers partly annotated" $partial]
foreach name [lrange $missing 0 19] {
  puts $out "  $name"
}
puts $out ""
puts $out "== slack"
puts $out "Paths are counted once an endpoint. Functional paths leave out the scan shift paths."
puts $out [format "%-6s %-11s %9s %10s %8s" side paths wns tns failing]
foreach row $rows {
  lassign $row label kind worst total count
  if {$worst == 1e9} {
    puts $out [format "%-6s %-11s %9s %10.3f %8d" $label $kind none $total $count]
  } else {
    puts $out [format "%-6s %-11s %9.3f %10.3f %8d" $label $kind $worst $total $count]
  }
}
puts $out ""
close $out

foreach side {max min} label {setup hold} {
  set out [open $report a]
  puts $out "== $label paths"
  close $out
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
  set out [open $report a]
  puts $out ""
  close $out
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# The report is read back, so that a section that a tool left empty or
# wrote in another form fails the run rather than passing unseen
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

set broken {}
foreach section {annotation slack "setup paths" "hold paths"} {
  if {![dict exists $sections $section]} {
    lappend broken "$section missing"
    continue
  }
  set body [join [dict get $sections $section] \n]
  switch -- $section {
    annotation {
      if {![regexp {drivers without parasitics\s+\d+} $body]} {
        lappend broken "$section unparsed"
      }
    }
    slack {
      set parsed 0
      foreach line [split $body \n] {
        if {[regexp {^(setup|hold)\s+(all|functional)\s+(-?[0-9.]+|none)\s+-?[0-9.]+\s+\d+$} $line]} {
          incr parsed
        }
      }
      if {$parsed != 4} {
        lappend broken "$section has $parsed of 4 rows"
      }
    }
    default {
      if {![regexp {slack \((MET|VIOLATED)\)} $body]} {
        lappend broken "$section holds no path"
      }
    }
  }
}

set failures 0
set results {}
proc result {ok text} {
  global failures results
  if {$ok} {
    lappend results "PASS $text"
  } else {
    incr failures
    lappend results "FAIL $text"
  }
  puts [lindex $results end]
}

foreach row $rows {
  lassign $row label kind worst total count
  set shown none
  if {$worst != 1e9} {
    set shown [format %.3f $worst]
  }
  set line [format "%s %s %s %s: wns %s ns, tns %.3f ns, %d failing" $mode $corner_name $label $kind $shown $total $count]
  if {$kind eq "all"} {
    result [expr {$worst >= 0}] $line
  } else {
    lappend results "     $line"
    puts "     $line"
  }
}
result [expr {[llength $missing] == 0}] \
  "$mode $corner_name: [llength $missing] loaded nets without parasitics, [llength $unannotated] drivers without wire"

set out [open $report a]
puts $out "== verdict"
foreach line $results {
  puts $out $line
}
foreach problem $broken {
  puts $out "FAIL report: $problem"
  puts "FAIL report: $problem"
}
puts $out [expr {$failures == 0 && [llength $broken] == 0 ? "PASS" : "FAIL"}]
close $out

if {[llength $broken]} {
  puts "$check_name: report unreadable"
  exit 2
}
puts "$check_name: $mode $corner_name, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
