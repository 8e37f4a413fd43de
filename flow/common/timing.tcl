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

# Scan shift paths, clock crossings and SRAM ends first, then repeated
# wire against depth of logic
proc path_cause {path_end profile} {
  global scan
  lassign $profile cell_time repeater_time wire_time stages
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  if {[string match */SCD $end_name] || [string match "$scan(in_port)\\\[*" $start_name]
      || [string match "$scan(out_port)\\\[*" $end_name] || [string match "*/$scan(in_port)\\\[*" $end_name]
      || [pin_master $start] eq $scan(lockup_master) || [pin_master $end] eq $scan(lockup_master)} {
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
