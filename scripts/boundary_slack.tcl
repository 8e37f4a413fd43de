# -----------------------------------------------------------------------------
# boundary_slack.tcl  Worst slack at the partition pins by port group
# -----------------------------------------------------------------------------

set check_name boundary_slack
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

set view [setting BOUNDARY_VIEW hier]
if {$view ni {hier flat}} {
  stop_input "BOUNDARY_VIEW is $view, not hier or flat"
}

# -----------------------------------------------------------------------------
# Flat session
# -----------------------------------------------------------------------------
# The flat timing script loads both levels and stops before its own checks
if {$view eq "flat"} {
  set flat_load_only 1
  source $root/scripts/flat_timing.tcl
  set inputs [list \
    "top netlist"          $top_netlist \
    "partition netlist"    $part_netlist \
    "top parasitics"       $top_spef \
    "partition parasitics" $part_spef \
    "constraints"          $sdc_file]
}

# -----------------------------------------------------------------------------
# Hierarchical session
# -----------------------------------------------------------------------------
# Each partition is the Liberty view of the corner, as the top is signed
# off, with the settings of the flat session otherwise
if {$view eq "hier"} {
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      stop_input "$name is not set"
    }
  }
  source $root/flow/config/common.tcl
  source $root/flow/config/prx_top_floorplan.tcl

  set mode        [setting MODE func_a]
  set corner_name [setting CORNER slow]
  if {![info exists corner($corner_name)]} {
    stop_input "corner $corner_name is none of [lsort [array names corner]]"
  }
  lassign $corner($corner_name) cell_suffix sram_suffix

  set top_netlist [readable [setting TOP_NETLIST build/prx_top/final/prx_top.v] "top netlist"]
  set part_view   [readable [setting PART_VIEW build/prx_part/views/prx_part_$corner_name.lib] "partition view"]
  set top_spef    [readable [setting TOP_SPEF] "top parasitics"]
  set sdc_file    [readable [setting SDC_FILE constraints/prx_top_$mode.sdc] "constraints"]
  set inputs [list \
    "top netlist"    $top_netlist \
    "partition view" $part_view \
    "top parasitics" $top_spef \
    "constraints"    $sdc_file]

  set libraries [list $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach macro $design(macros) {
    lappend libraries $kit(sram)/lib/${macro}_$sram_suffix.lib
  }
  foreach library $libraries {
    readable $library Liberty
  }

  # The view of another corner reads without complaint, so its library
  # name, which ends in the corner, is checked first
  set in [open $part_view]
  set head [read $in 2000]
  close $in
  if {![regexp -line {^\s*library\s*\(\s*"?([^\s")]+)"?\s*\)} $head -> view_library]} {
    stop_input "$part_view has no Liberty library header"
  }
  if {![string match *_$corner_name $view_library]} {
    stop_input "$part_view holds library $view_library, not a $corner_name view"
  }

  set in [open $top_spef]
  set head [read $in 4000]
  close $in
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    stop_input "$top_spef has no SPEF header"
  }
  if {$divider ne "/"} {
    stop_input "$top_spef divides names with $divider"
  }

  foreach library $libraries {
    read_liberty $library
  }
  if {[catch {read_liberty $part_view} message]} {
    stop_input "$part_view: $message"
  }
  if {[llength [get_lib_cells -quiet $view_library/prx_part]] == 0} {
    stop_input "$part_view has no cell prx_part"
  }
  if {[catch {
    read_verilog $top_netlist
    link_design prx_top
  } message]} {
    stop_input "top netlist does not link: $message"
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

  # Parasitics before and after the constraints, as in the flat session
  if {[catch {read_spef $top_spef} message]} {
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
  read_spef $top_spef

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

set report [setting REPORT build/checks/boundary/${view}_${mode}_$corner_name.rpt]

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
# Ports outside the named groups get a row of their own, by bus name
set named_groups {
  cm_psum  {cm_psum*}
  bc       {bc_*}
  ctl      {ctl_*}
  acc      {acc_valid acc_data*}
  afe_data {afe_data*}
}

proc group_of {port} {
  global named_groups
  foreach {group patterns} $named_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  regsub {\[\d+\]$} $port {} base
  return $base
}

# members(group,direction) holds the pins of every partition
array set members {}
set other_groups {}
foreach part $parts {
  set part_pins [get_pins -quiet $part/*]
  if {[llength $part_pins] == 0} {
    stop_input "$part has no pins"
  }
  foreach pin $part_pins {
    set name [get_full_name $pin]
    set group [group_of [string range $name [string length $part/] end]]
    set direction [get_property $pin direction]
    lappend members($group,$direction) $pin
    if {![dict exists $named_groups $group]} {
      dict set other_groups $group $direction
    }
  }
}

set rows {}
foreach group [dict keys $named_groups] {
  foreach direction {input output} {
    lappend rows [list $group $direction]
  }
}
foreach group [lsort [dict keys $other_groups]] {
  lappend rows [list $group [dict get $other_groups $group]]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# The view ends a partition input at its check on the pin and starts an
# output at the pin's arc. Flat paths are taken through the same pins.
proc path_option {direction} {
  global view
  if {$view eq "flat"} {
    return -through
  }
  return [expr {$direction eq "input" ? "-to" : "-from"}]
}

proc worst_path {side direction pins} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side [path_option $direction] $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc part_of {name} {
  global parts
  foreach part $parts {
    if {[string first $part/ $name] == 0} {
      return $part
    }
  }
  return ""
}

# A flat path holds only leaf pins. The partition pin crossed is the one on
# the net where the path enters or leaves that partition. A flag runs past
# several partitions on one net, so the other partitions' pins on it do not
# count.
proc crossing_pin {path_end pins} {
  set wanted {}
  foreach pin $pins {
    dict set wanted [get_full_name $pin] 1
  }
  set previous ""
  set before ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[dict exists $wanted $name]} {
      return $name
    }
    set here [part_of $name]
    if {$previous ne "" && $here ne $before} {
      foreach net [get_nets -quiet -of_objects [list $previous $pin]] {
        foreach other [get_pins -quiet -of_objects $net] {
          set other_name [get_full_name $other]
          if {[dict exists $wanted $other_name] && [part_of $other_name] in [list $here $before]} {
            return $other_name
          }
        }
      }
    }
    set previous $pin
    set before $here
  }
  return ""
}

# Leaf pins that carry the value of a partition pin, which in the flat
# netlist is a hierarchical pin with no value of its own
proc leaf_pins {pin} {
  if {![get_property $pin is_hierarchical]} {
    return $pin
  }
  set leaves {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical]} {
        lappend leaves $other
      }
    }
  }
  return $leaves
}

# Why a side of a row has no timed path
proc none_reason {side direction pins} {
  set kinds {}
  foreach pin $pins {
    set leaves [leaf_pins $pin]
    if {[llength $leaves] == 0} {
      dict set kinds unconnected 1
      continue
    }
    set kind constant
    foreach leaf $leaves {
      if {[sta::is_clock $leaf]} {
        set kind clock
        break
      }
      if {[sta::pin_sim_logic_value $leaf] ni {0 1}} {
        set kind data
      }
    }
    dict set kinds $kind 1
  }
  if {[dict keys $kinds] eq "clock"} {
    return "clock pin, no data path"
  }
  if {[dict keys $kinds] eq "constant"} {
    return "held constant by case analysis"
  }
  if {[dict keys $kinds] eq "unconnected"} {
    return "unconnected at the top"
  }
  if {[llength [find_timing_paths -path_delay $side [path_option $direction] $pins \
                  -unconstrained -group_path_count 1 -endpoint_path_count 1]]} {
    return "only unconstrained paths"
  }
  return "no constrained path, a false path or no check"
}

set figures {}
foreach row $rows {
  lassign $row group direction
  if {![info exists members($group,$direction)]} {
    lappend figures [list $group $direction none none - - "no partition $direction in this group"]
    continue
  }
  set row_pins $members($group,$direction)
  set slacks {}
  set worst_pins {}
  set reasons {}
  foreach side {max min} label {setup hold} {
    set path_end [worst_path $side $direction $row_pins]
    if {$path_end eq ""} {
      lappend slacks none
      lappend worst_pins -
      dict set reasons $label [none_reason $side $direction $row_pins]
      continue
    }
    set pin [crossing_pin $path_end $row_pins]
    if {$pin eq ""} {
      puts "FAIL report: the worst $label path of $group $direction, from [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]], crosses no pin of the group"
      puts "$check_name: report unreadable"
      exit 2
    }
    lappend slacks [format %.3f [get_property $path_end slack]]
    lappend worst_pins $pin
  }
  if {[dict size $reasons] == 2 && [dict get $reasons setup] eq [dict get $reasons hold]} {
    set note [dict get $reasons setup]
  } else {
    set note [join [lmap {label reason} $reasons {string cat "$label: " $reason}] ", "]
  }
  lappend figures [list $group $direction {*}$slacks {*}$worst_pins $note]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set titles {hier "the partition's timing view" flat "flat netlists"}
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Boundary slack of prx_top on [dict get $titles $view], mode $mode, corner $corner_name"
puts $out ""
foreach {label path} $inputs {
  puts $out [format "%-22s %s" $label $path]
}
puts $out [format "%-22s %s" session $view]
puts $out [format "%-22s %s" partitions $parts]
puts $out ""
puts $out "== annotation"
puts $out [format "%-34s %6d" "drivers without parasitics" [llength $unannotated]]
puts $out [format "%-34s %6d" "of them with loads" [llength $missing]]
foreach name [lrange $missing 0 19] {
  puts $out "  $name"
}
puts $out ""
puts $out "== boundary"
puts $out "Slack in ns, the worst over all partitions. worst_pin names the pin of the"
puts $out "worst setup path, then that of the worst hold path."
puts $out [format "%-10s %-9s %9s %9s  %s" group direction setup_ns hold_ns worst_pin]
foreach figure $figures {
  lassign $figure group direction setup hold setup_pin hold_pin note
  set line [format "%-10s %-9s %9s %9s  %s %s" $group $direction $setup $hold $setup_pin $hold_pin]
  if {$note ne ""} {
    append line "  $note"
  }
  puts $out $line
}
puts $out ""
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# The table is read back, so that a row written in another form, or a
# session that timed no boundary path at all, fails the run
set in [open $report]
set text [read $in]
close $in

set parsed 0
set timed 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^== (.+)$} $line -> section]} {
    continue
  }
  if {$section ne "boundary" || ![regexp {^\S+\s+(input|output)\s} $line]} {
    continue
  }
  if {[regexp {^\S+\s+(input|output)\s+(-?\d+\.\d+|none)\s+(-?\d+\.\d+|none)\s+\S+\s+\S+} $line -> direction setup hold]} {
    incr parsed
    if {$setup ne "none" || $hold ne "none"} {
      incr timed
    }
  }
}

set broken {}
if {$parsed != [llength $figures]} {
  lappend broken "boundary has $parsed of [llength $figures] rows"
}
if {$timed == 0} {
  lappend broken "no boundary path was timed"
}

set out [open $report a]
puts $out "== verdict"
set failures 0
if {[llength $missing]} {
  incr failures
  set line "FAIL $view $mode $corner_name: [llength $missing] loaded nets without parasitics"
} else {
  set line "PASS $view $mode $corner_name: every loaded net has parasitics"
}
puts $out $line
puts $line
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
puts "$check_name: $view $mode $corner_name, $timed of $parsed rows timed, $report"
exit [expr {$failures > 0 ? 1 : 0}]
