# -----------------------------------------------------------------------------
# clock_slew_check.tcl  Flat clock-path slew against the SDC limit
# -----------------------------------------------------------------------------

set check_name clock_slew_check
set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set report [setting REPORT build/checks/clock_slew/${mode}_$corner_name.rpt]

# -----------------------------------------------------------------------------
# Limit
# -----------------------------------------------------------------------------
# The timer cannot be asked for a clock-path transition limit once it has
# read one, so the limit is read from the text of the mode's SDC and of
# every file that it sources.
proc limit_commands {path {depth 0}} {
  if {$depth > 8} {
    stop_input "$path: sourced files nest too deep"
  }
  if {![file isfile $path] || ![file readable $path]} {
    stop_input "sourced constraints $path cannot be read"
  }
  set in [open $path]
  set lines [split [read $in] \n]
  close $in

  set commands {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text $line
    if {[string index $text end] eq "\\"} {
      set text "[string range $text 0 end-1] "
      continue
    }
    set command [string trim $text]
    set text ""
    if {[regexp {^source\s+(.+)$} $command -> words]} {
      set target [string trim [lindex [regexp -all -inline {\S+} $words] end] "\"{}"]
      lappend commands {*}[limit_commands $target [expr {$depth + 1}]]
    } elseif {[regexp {^set_max_transition\s} $command]} {
      lappend commands [list $path $first $command]
    }
  }
  return $commands
}

proc clock_names {objects} {
  set names {}
  foreach item [uplevel #0 [list subst $objects]] {
    if {[catch {get_name $item} name]} {
      set name $item
    }
    foreach clock [get_clocks -quiet $name] {
      lappend names [get_name $clock]
    }
  }
  return [lsort -unique $names]
}

set limit_rows {}
foreach entry [limit_commands $sdc_file] {
  lassign $entry path number command
  set rest [string range $command [string length set_max_transition] end]
  set flags {}
  set value ""
  while {[regexp {^\s*(\S+)(.*)$} $rest -> word remainder]} {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      break
    }
    set rest $remainder
  }
  if {"-clock_path" ni $flags} {
    continue
  }
  set objects [string trim $rest]
  if {$value eq "" || $value <= 0 || $objects eq ""} {
    stop_input "$path line $number gives no value or no clocks: $command"
  }
  if {[catch {clock_names $objects} names] || [llength $names] == 0} {
    stop_input "$path line $number names no clock: $command"
  }
  lappend limit_rows [list $value $path $number $flags $names]
  foreach name $names {
    if {![info exists limit($name)] || $value < $limit($name)} {
      set limit($name) $value
    }
  }
}
if {[llength $limit_rows] == 0} {
  stop_input "no clock-path transition limit in $sdc_file or the files it sources"
}

set clock_names {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend clock_names [get_name $clock]
  }
}
set clock_names [lsort $clock_names]
if {[llength $clock_names] == 0} {
  stop_input "$sdc_file defines no clock"
}
foreach name $clock_names {
  if {![info exists limit($name)]} {
    stop_input "no clock-path transition limit for clock $name"
  }
}
set lowest_limit [tcl::mathfunc::min {*}[lmap name $clock_names {set limit($name)}]]

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# Kinds of pin
set delay_masters {sg13g2_dlygate*}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set latches {}
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set latches [get_full_name $pin] 1
}

proc pin_kind {pin name} {
  global register_pins latches delay_masters
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  if {[dict exists $register_pins $name]} {
    if {[get_property $instance is_memory]} {
      return sram
    }
    if {[dict exists $latches $name]} {
      return latch
    }
    return flop
  }
  if {[get_property $instance is_clock_gate]} {
    return gate
  }
  if {[string match u_clock_entry.* [get_full_name $instance]]} {
    return entry
  }
  set master [get_property $instance ref_name]
  foreach pattern $delay_masters {
    if {[string match $pattern $master]} {
      return delay
    }
  }
  if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
    return buffer
  }
  return other
}

# Ports and leaf pins of both levels
set candidates [lmap port [get_ports *] {sta::get_port_pin $port}]
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_hierarchical]} {
    lappend candidates $pin
  }
}

# A pin's slew is the larger of rise and fall in the late analysis, and
# a pin that carries several clocks is held to the lowest of their limits
set rows {}
set network {}
set unread {}
foreach pin $candidates {
  if {![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  dict set network $name $pin
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || $rise <= 0 || $fall <= 0} {
    lappend unread "$name ($rise/$fall)"
    continue
  }
  set group top
  foreach part $parts {
    if {[string first $part/ $name] == 0} {
      set group $part
    }
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks]} {
    set pin_limit [tcl::mathfunc::min {*}[lmap clock $clocks {set limit($clock)}]]
  } else {
    set clocks none
    set pin_limit $lowest_limit
  }
  set slew [expr {max($rise, $fall)}]
  lappend rows [list $slew $rise $fall [pin_kind $pin $name] $group $clocks $pin_limit $name]
}
if {[dict size $network] == 0} {
  stop_input "no pin of the clock network found"
}

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
# The network is held against three other views of it: the clock pins of
# the clocked registers, the clock sources, and every load on a net that a
# network pin drives, across the partition boundaries.
set gaps {}
set clocked_registers 0
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  incr clocked_registers
  set name [get_full_name $pin]
  if {![dict exists $network $name]} {
    lappend gaps "register clock pin $name"
  }
}

set sources 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    incr sources
    set name [get_full_name $source]
    if {![dict exists $network $name]} {
      lappend gaps "source $name of [get_name $clock]"
    }
  }
}

set loads 0
dict for {name pin} $network {
  set port [$pin is_top_level_port]
  set direction [get_property $pin direction]
  if {!($port && $direction eq "input") && !(!$port && $direction eq "output")} {
    continue
  }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {[$load is_hierarchical]} {
      continue
    }
    set direction [get_property $load direction]
    if {[$load is_top_level_port] ? $direction ne "output" : $direction ne "input"} {
      continue
    }
    incr loads
    set load_name [get_full_name $load]
    if {![dict exists $network $load_name]} {
      lappend gaps "load $load_name of $name"
    }
  }
  $iterator finish
}

# -----------------------------------------------------------------------------
# Figures by domain and kind
# -----------------------------------------------------------------------------
set rows [lsort -real -decreasing -index 0 $rows]
set kinds {port entry delay buffer gate flop latch sram other}
set groups [concat top $parts]

set by_domain {}
set by_kind {}
foreach row $rows {
  lassign $row slew rise fall kind group clocks
  foreach clock $clocks {
    dict lappend by_domain $clock $row
  }
  dict lappend by_kind "$kind $group" $row
  dict lappend by_kind "$kind all" $row
}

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

foreach clock $clock_names {
  if {![dict exists $by_domain $clock]} {
    result 0 "$mode $corner_name $clock: no pin of the clock network carries it"
    continue
  }
  set domain [dict get $by_domain $clock]
  lassign [lindex $domain 0] slew rise fall kind group clocks pin_limit name
  set count [llength [lmap row $domain {
    if {[lindex $row 0] > $limit($clock)} {set row} else continue
  }]]
  result [expr {$count == 0}] [format "%s %s %s: worst %.3f ns at %s (%s), limit %.3f ns, %d pins, %d over" \
    $mode $corner_name $clock $slew $name [join $clocks ,] $limit($clock) [llength $domain] $count]
}
if {[dict exists $by_domain none]} {
  set domain [dict get $by_domain none]
  lassign [lindex $domain 0] slew rise fall kind group clocks pin_limit name
  result [expr {$slew <= $lowest_limit}] [format "%s %s without a clock: worst %.3f ns at %s, limit %.3f ns, %d pins" \
    $mode $corner_name $slew $name $lowest_limit [llength $domain]]
}
foreach gap [lrange $gaps 0 9] {
  result 0 "$mode $corner_name coverage: $gap is not in the clock network"
}
if {[llength $unread]} {
  result 0 "$mode $corner_name: [llength $unread] clock network pins without a slew, first [lindex $unread 0]"
}

foreach kind $kinds {
  if {[dict exists $by_kind "$kind all"]} {
    set members [dict get $by_kind "$kind all"]
    lassign [lindex $members 0] slew rise fall - group clocks pin_limit name
    puts [format "     %-7s %6d pins, worst %.3f ns at %s (%s)" $kind [llength $members] $slew $name [join $clocks ,]]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock-path slew of prx_top, mode $mode, corner $corner_name"
puts $out ""
puts $out "Slews are in ns, the larger of rise and fall in the late analysis, with both levels' parasitics."
puts $out ""
puts $out "== limit"
puts $out [format "%-7s %-20s %-24s %s" value flags clocks source]
foreach row $limit_rows {
  lassign $row value path number flags names
  puts $out [format "%-7.3f %-20s %-24s %s:%d" $value [join $flags ,] [join $names ,] $path $number]
}
puts $out ""
puts $out "== coverage"
puts $out [format "%-34s %7d" "pins in the clock network" [llength $rows]]
puts $out [format "%-34s %7d" "pins without a slew" [llength $unread]]
puts $out [format "%-34s %7d" "clocked register pins" $clocked_registers]
puts $out [format "%-34s %7d" "clock sources" $sources]
puts $out [format "%-34s %7d" "loads of network drivers" $loads]
puts $out [format "%-34s %7d" "of these outside the network" [llength $gaps]]
foreach gap $gaps {
  puts $out "  $gap"
}
foreach name $unread {
  puts $out "  no slew at $name"
}
puts $out ""
puts $out "== domains"
puts $out [format "%-13s %7s %7s %7s %5s  %s" domain pins limit worst over pin]
foreach clock [lsort [dict keys $by_domain]] {
  set domain [dict get $by_domain $clock]
  set domain_limit [expr {$clock eq "none" ? $lowest_limit : $limit($clock)}]
  set count [llength [lmap row $domain {
    if {[lindex $row 0] > $domain_limit} {set row} else continue
  }]]
  lassign [lindex $domain 0] slew rise fall kind group clocks pin_limit name
  puts $out [format "%-13s %7d %7.3f %7.3f %5d  %s" $clock [llength $domain] $domain_limit $slew $count $name]
}
puts $out ""
puts $out "== kinds"
puts $out [format "%-7s %-8s %7s %7s  %-24s %s" kind group pins worst clocks pin]
foreach kind $kinds {
  foreach group [concat $groups all] {
    if {[dict exists $by_kind "$kind $group"]} {
      set members [dict get $by_kind "$kind $group"]
      lassign [lindex $members 0] slew rise fall - - clocks pin_limit name
      puts $out [format "%-7s %-8s %7d %7.3f  %-24s %s" $kind $group [llength $members] $slew [join $clocks ,] $name]
    }
  }
}
puts $out ""
puts $out "== worst pins"
puts $out [format "%-13s %7s %7s %7s  %-7s %-8s %-24s %s" domain slew rise fall kind group clocks pin]
foreach clock [lsort [dict keys $by_domain]] {
  foreach row [lrange [dict get $by_domain $clock] 0 9] {
    lassign $row slew rise fall kind group clocks pin_limit name
    puts $out [format "%-13s %7.3f %7.3f %7.3f  %-7s %-8s %-24s %s" $clock $slew $rise $fall $kind $group [join $clocks ,] $name]
  }
}
puts $out ""
puts $out "== pins"
puts $out [format "%7s %7s %7s %7s  %-7s %-8s %-24s %s" slew rise fall limit kind group clocks pin]
foreach row $rows {
  lassign $row slew rise fall kind group clocks pin_limit name
  puts $out [format "%7.3f %7.3f %7.3f %7.3f  %-7s %-8s %-24s %s" $slew $rise $fall $pin_limit $kind $group [join $clocks ,] $name]
}
puts $out ""
puts $out "== verdict"
foreach line $results {
  puts $out $line
}
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# A gap in the network or a pin without a slew leaves the figures
# incomplete, so the run stops as unreadable rather than failing on slew
if {[llength $rows] == 0} {
  puts "$check_name: no slew read in the clock network"
  exit 2
}
set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows {
  list [expr {[lindex $row 0] - [lindex $row 6]}] {*}$row
}]] 0]
lassign $worst margin slew rise fall kind group clocks pin_limit name
puts [format "%s: %d pins, worst %.3f ns at %s against %.3f ns" $check_name [llength $rows] $slew $name $pin_limit]
if {[llength $gaps] || [llength $unread]} {
  puts "$check_name: clock network incomplete, [llength $gaps] pins missed, [llength $unread] without a slew"
  exit 2
}
exit [expr {$failures > 0 ? 1 : 0}]
