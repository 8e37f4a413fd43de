# -----------------------------------------------------------------------------
# common/timing.tcl  Placed timing report and worst-path causes
# -----------------------------------------------------------------------------

proc apply_ocv {} {
  global timing
  set_timing_derate -late  $timing(derate_late)
  set_timing_derate -early $timing(derate_early)
}

# Cell, repeater and wire time of one path, and its logic stages
proc path_profile {path_end} {
  set cell_time 0.0
  set repeater_time 0.0
  set wire_time 0.0
  set stages 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_port [get_property $pin is_port]
    if {$previous ne "" && !$is_port} {
      lassign $previous previous_pin previous_arrival previous_cell
      set delta [expr {$arrival - $previous_arrival}]
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] eq $previous_cell} {
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
          set repeater_time [expr {$repeater_time + $delta}]
        } else {
          set cell_time [expr {$cell_time + $delta}]
          incr stages
        }
      } else {
        set wire_time [expr {$wire_time + $delta}]
      }
    }
    if {$is_port} {
      set previous [list $pin $arrival ""]
    } else {
      set previous [list $pin $arrival [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  return [list $cell_time $repeater_time $wire_time $stages]
}

proc pin_master {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# A shift path of the scan chains, which the functional modes time too
proc scan_path {path_end} {
  global scan
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  return [expr {[string match */SCD $end_name] || [string match "$scan(in_port)\\\[*" $start_name]
      || [string match "$scan(out_port)\\\[*" $end_name] || [string match "*/$scan(in_port)\\\[*" $end_name]
      || [pin_master $start] eq $scan(lockup_master) || [pin_master $end] eq $scan(lockup_master)}]
}

# Scan shift paths, clock crossings and SRAM ends first, then repeated
# wire against depth of logic
proc path_cause {path_end profile} {
  lassign $profile cell_time repeater_time wire_time stages
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  if {[scan_path $path_end]} {
    return scan
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock   [get_property $path_end endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {[string match RM_IHPSG13_* [pin_master $start]] || [string match RM_IHPSG13_* [pin_master $end]]} {
    return sram
  }
  set total [expr {$cell_time + $repeater_time + $wire_time}]
  if {$total > 0 && ($repeater_time + $wire_time) > 0.4 * $total} {
    return wire
  }
  return logic
}

# STA keeps seconds inside
proc slack_ns {kind} {
  if {$kind eq "tns"} {
    return [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  }
  return [expr {1e9 * [sta::worst_slack_cmd $kind]}]
}

proc report_placed_timing {dir mode {tag ""}} {
  global timing

  # Worst path of each failing endpoint, and the worst few that pass
  set rows {}
  set functional_wns 1e9
  set functional_tns 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $timing(report_slack) -sort_by_slack] {
    set slack [get_property $path_end slack]
    set profile [path_profile $path_end]
    set cause [path_cause $path_end $profile]
    if {$cause ne "scan"} {
      set functional_wns [expr {min($functional_wns, $slack)}]
      if {$slack < 0} {
        set functional_tns [expr {$functional_tns + $slack}]
      }
    }
    lappend rows [list $slack $cause $profile \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

  if {$functional_wns == 1e9} {
    set functional_wns [slack_ns max]
  }

  set summary $dir/timing_$mode$tag.rpt
  set out [open $summary w]
  puts $out "mode $mode, corner [env_or CORNER slow], derate late $timing(derate_late) early $timing(derate_early)"
  puts $out [format "%-26s %9.3f ns" wns [slack_ns max]]
  puts $out [format "%-26s %9.3f ns" tns [slack_ns tns]]
  puts $out [format "%-26s %9.3f ns" "wns without scan paths" $functional_wns]
  puts $out [format "%-26s %9.3f ns" "tns without scan paths" $functional_tns]
  puts $out [format "%-26s %9.3f ns" "hold wns" [slack_ns min]]
  puts $out [format "%-26s %9.3f ns  %s" "target wns" $timing(wns_target) \
    [expr {$functional_wns >= $timing(wns_target) ? "met without scan paths" : "missed"}]]
  close $out
  report_checks -path_delay max -group_path_count $timing(path_count) -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $summary

  set table [open $dir/worst_paths_$mode$tag.tsv w]
  puts $table "slack_ns\tcause\tstages\tcell_ns\trepeater_ns\twire_ns\tstartpoint\tendpoint"
  foreach row $rows {
    lassign $row slack cause profile start end
    lassign $profile cell_time repeater_time wire_time stages
    puts $table [format "%.3f\t%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%s" \
      $slack $cause $stages $cell_time $repeater_time $wire_time $start $end]
  }
  close $table
  puts [format "placed timing %s%s: wns %.3f ns, tns %.3f ns, without scan paths %.3f ns and %.3f ns" \
    $mode $tag [slack_ns max] [slack_ns tns] $functional_wns $functional_tns]
}

# -----------------------------------------------------------------------------
# Corner summary
# -----------------------------------------------------------------------------
# Worst slack, total negative slack and failing ends of one side at one
# corner, over all ends and over those off the scan shift paths
proc corner_slack {scene side} {
  global timing
  set all [list 1e9 0.0 0]
  set functional [list 1e9 0.0 0]
  foreach path_end [find_timing_paths -corner $scene -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $timing(report_slack)] {
    set slack [get_property $path_end slack]
    set kinds [list all]
    if {![scan_path $path_end]} {
      lappend kinds functional
    }
    foreach kind $kinds {
      lassign [set $kind] worst total count
      if {$slack < 0} {
        set $kind [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [incr count]]
      } else {
        set $kind [list [expr {min($worst, $slack)}] $total $count]
      }
    }
  }
  # With no end inside the window, the worst few of each group decide
  if {[lindex $all 0] == 1e9 || [lindex $functional 0] == 1e9} {
    foreach path_end [find_timing_paths -corner $scene -path_delay $side -group_path_count 50 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      lset all 0 [expr {min([lindex $all 0], $slack)}]
      if {![scan_path $path_end]} {
        lset functional 0 [expr {min([lindex $functional 0], $slack)}]
      }
    }
  }
  return [concat $all $functional]
}

# Setup, hold and clock figures of each loaded corner, with a line a
# corner on the log. Functional figures leave out the scan shift paths.
proc report_corner_timing {file mode} {
  set out [open $file w]
  puts $out "mode $mode, scan shift paths counted in all and left out of functional"
  puts $out [format "%-6s %-6s %-10s %9s %10s %6s" corner side paths wns tns fails]
  set summary {}
  foreach scene [sta::corners] {
    set name [$scene name]
    if {$name eq "default"} {
      set name $::session_corner
    }
    foreach side {max min} label {setup hold} {
      lassign [corner_slack [$scene name] $side] wns tns fails functional_wns functional_tns functional_fails
      # A side with no path at all shows no slack
      foreach value {wns functional_wns} {
        set $value [expr {[set $value] == 1e9 ? "-" : [format %.3f [set $value]]}]
      }
      puts $out [format "%-6s %-6s %-10s %9s %10.3f %6d" $name $label all $wns $tns $fails]
      puts $out [format "%-6s %-6s %-10s %9s %10.3f %6d" $name $label functional \
        $functional_wns $functional_tns $functional_fails]
      lappend summary [format "%s %s %s/%.3f (functional %s/%.3f)" $name $label $wns $tns \
        $functional_wns $functional_tns]
    }
  }
  puts $out [format "limits: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $out
  foreach line $summary {
    puts "timing $mode $line"
  }
  puts [format "timing $mode limits: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

  foreach scene [sta::corners] {
    report_clock_latency -corner [$scene name] -include_internal_latency -digits 3 >> $file
    report_clock_skew -corner [$scene name] -include_internal_latency -digits 3 >> $file
  }
  report_checks -path_delay max -group_path_count $::timing(path_count) -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count $::timing(path_count) -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 >> $file
}

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------
# Late clock arrival at every flop and SRAM of a clock, in a session of one
# corner. A hardened block counts with its registers' own latency behind
# its clock pin, as its views give it.
proc report_insertion {file clock_name scene} {
  global part_clock
  set latencies {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {[info exists part_clock($scene)] && [get_property $cell ref_name] in $::design(blocks)} {
      lassign $part_clock($scene) mean least most
      lappend latencies [expr {$arrival + $least}] [expr {$arrival + $most}]
    } else {
      lappend latencies $arrival
    }
  }
  if {[llength $latencies] == 0} {
    return
  }
  set latencies [lsort -real $latencies]
  set least [lindex $latencies 0]
  set most  [lindex $latencies end]
  set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set line [format "insertion %s %s: min %.3f mean %.3f max %.3f skew %.3f ns over %d pins" \
    $clock_name $scene $least $mean $most [expr {$most - $least}] [llength $latencies]]
  set out [open $file a]
  puts $out $line
  close $out
  puts $line
}
