# -----------------------------------------------------------------------------
# port_model.tcl  Port timing of the block model or the flat block
# -----------------------------------------------------------------------------

set check_name port_model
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

set view [setting PORT_VIEW model]
if {$view ni {model flat}} {
  stop_input "PORT_VIEW is $view, not model or flat"
}

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set interfaces {
  afe_data    input  {afe_data*}
  afe_convert output {afe_convert}
  res_data    output {res_data*}
  res_valid   output {res_valid}
  res_last    output {res_last}
  res_ready   input  {res_ready}
  paddr       input  {paddr*}
  psel        input  {psel}
  penable     input  {penable}
  pwrite      input  {pwrite}
  pwdata      input  {pwdata*}
  prdata      output {prdata*}
  pready      output {pready}
  pslverr     output {pslverr}
  irq         output {irq}
}
set clock_output core_clk_out

# -----------------------------------------------------------------------------
# Flat session
# -----------------------------------------------------------------------------
# The flat timing script loads both levels with the mode SDC as it stands
if {$view eq "flat"} {
  set flat_load_only 1
  source $root/scripts/flat_timing.tcl
  set inputs [list \
    "top netlist"          $top_netlist \
    "partition netlist"    $part_netlist \
    "top parasitics"       $top_spef \
    "partition parasitics" $part_spef \
    "constraints"          $sdc_file]
  set prefix ""
}

# -----------------------------------------------------------------------------
# Model session
# -----------------------------------------------------------------------------
# One instance of the block model in a wrapper whose ports carry the
# block's port names, so that the SDC's port commands apply unchanged
if {$view eq "model"} {
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      stop_input "$name is not set"
    }
  }
  source $root/flow/config/common.tcl

  set mode        [setting MODE func_a]
  set corner_name [setting CORNER slow]
  if {![info exists corner($corner_name)]} {
    stop_input "corner $corner_name is none of [lsort [array names corner]]"
  }
  lassign $corner($corner_name) cell_suffix sram_suffix

  # Hand-off models name their grade, the layout's func_a views do not
  set grade [setting GRADE]
  if {$grade ne ""} {
    set expected prx_top_${grade}_${mode}_$corner_name
    set default_model build/prx_top/views/grades/$expected.lib
  } elseif {$mode eq "func_a"} {
    set expected prx_top_$corner_name
    set default_model build/prx_top/views/$expected.lib
  } else {
    stop_input "a model of mode $mode is a hand-off model, so GRADE must be given"
  }
  set model_file [readable [setting MODEL $default_model] "block model"]
  set sdc_file   [readable [setting SDC_FILE constraints/prx_top_$mode.sdc] "constraints"]
  set cell_lib   [readable [setting CELL_LIB $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib] "cell library"]
  set inputs [list \
    "block model"   $model_file \
    "cell library"  $cell_lib \
    "constraints"   $sdc_file]

  # A model of another corner, mode or grade reads without complaint, so
  # its library name is checked first
  set in [open $model_file]
  set head [read $in 2000]
  close $in
  if {![regexp -line {^\s*library\s*\(\s*"?([^\s")]+)"?\s*\)} $head -> model_library]} {
    stop_input "$model_file has no Liberty library header"
  }
  if {$model_library ne $expected} {
    stop_input "$model_file holds library $model_library, not $expected"
  }

  read_liberty $cell_lib
  if {[catch {read_liberty $model_file} message]} {
    stop_input "$model_file: $message"
  }
  set model_cell [get_lib_cells -quiet $model_library/prx_top]
  if {[llength $model_cell] == 0} {
    stop_input "$model_file has no cell prx_top"
  }

  # Wrapper netlist from the model's pins, buses declared whole
  array set bus_bits {}
  array set pin_direction {}
  foreach pin [get_lib_pins -of_objects $model_cell] {
    set name [get_property $pin name]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      lappend bus_bits($base) $index
      set pin_direction($base) [get_property $pin direction]
    } elseif {[regexp {^\w+$} $name]} {
      set pin_direction($name) [get_property $pin direction]
    } else {
      stop_input "$model_file: pin name $name not understood"
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [array names pin_direction]] {
    set range ""
    if {[info exists bus_bits($name)]} {
      set range "\[[tcl::mathfunc::max {*}$bus_bits($name)]:[tcl::mathfunc::min {*}$bus_bits($name)]\] "
    }
    if {$pin_direction($name) ni {input output}} {
      stop_input "$model_file: pin $name is $pin_direction($name)"
    }
    lappend declarations "  $pin_direction($name) $range$name;"
    lappend connections ".$name\($name\)"
  }

  set report [setting REPORT build/checks/port_model/${view}_${mode}_$corner_name.rpt]
  file mkdir [file dirname $report]
  set wrapper [file rootname $report].v
  set out [open $wrapper w]
  puts $out "module prx_top_wrapper ([join [lsort [array names pin_direction]] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  prx_top u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  if {[catch {
    read_verilog $wrapper
    link_design prx_top_wrapper
  } message]} {
    stop_input "wrapper does not link: $message"
  }
  set prefix u_block/

  # Mode constraints on ports only
  # The model has no inner pin, cell or net, so every command that names
  # one is left out, together with the port budgets, which count from an
  # inner clock pin. Clocks, drivers, loads, case values and margins are
  # taken from the mode SDC, evaluated so that a period or margin given by
  # a variable of the grade file comes with its value.
  set port_words {
    create_clock set_clock_uncertainty set_timing_derate set_driving_cell
    set_load set_case_analysis set_input_transition
  }
  source $root/scripts/sdc_eval.tcl
  if {[catch {sdc_eval::commands $sdc_file} commands]} {
    stop_input $commands
  }

  set model_sdc [file rootname $report].sdc
  set out [open $model_sdc w]
  foreach command $commands {
    set line [sdc_eval::line $command]
    if {[lindex $command 0] in $port_words && ![regexp {\[get_(pins|cells|nets)\M} $line]} {
      puts $out $line
    }
  }
  close $out
  if {[catch {read_sdc $model_sdc} message]} {
    stop_input "$model_sdc: $message"
  }
  if {[llength [all_clocks]] == 0} {
    stop_input "$sdc_file defines no clock on a port"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation

  # Each interface is timed on the clock port that the model relates it to
  array set interface_clock {}
  # An unused bit of a bus has no arc, so every bit is tried
  foreach {name direction patterns} [concat $interfaces [list $clock_output clock $clock_output]] {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set clock_pin [get_pins -quiet $prefix[get_full_name $source]]
        if {[llength $clock_pin] == 0} {
          continue
        }
        foreach pin [get_pins -quiet $prefix$patterns] {
          if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
            set interface_clock($name) $clock
            break
          }
        }
      }
    }
    if {![info exists interface_clock($name)]} {
      continue
    }
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $interface_clock($name) $ports
    } elseif {$direction eq "output"} {
      set_output_delay 0 -clock $interface_clock($name) $ports
    }
  }
  set unannotated {}
  set missing {}
}

if {![info exists report]} {
  set report [setting REPORT build/checks/port_model/${view}_${mode}_$corner_name.rpt]
}

# -----------------------------------------------------------------------------
# Reset ports
# -----------------------------------------------------------------------------
# Paths that start at an asynchronous reset port are false in both sessions.
# Flat timing holds them to the SDC's bound and the reset check times the
# gate from core_rst_n, while the model's arcs from these ports are no
# clocked budget. Left in, the flat side takes the gate path at afe_convert
# and res_valid in func_b and sets it against the model's clocked arc.
set reset_ports {core_rst_n presetn}
set reset_left_out [lsort [lmap port [get_ports -quiet $reset_ports] {get_full_name $port}]]
if {[llength $reset_left_out]} {
  set_false_path -from [get_ports $reset_left_out]
}
lappend inputs "reset ports left out" [expr {[llength $reset_left_out] ? [join $reset_left_out ,] : "none"}]

# -----------------------------------------------------------------------------
# Port figures
# -----------------------------------------------------------------------------
# Every figure counts from the clock edge at the clock port. An input gives
# the latest and earliest arrival at the port that its checks allow, an
# output the latest and earliest arrival at the port. Both follow from the
# worst path and its slack, so the budgets, which differ between the
# sessions, drop out.
proc worst_path {side option ports} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side $option $ports \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc port_figure {side direction ports} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set path_end [worst_path $side $option $ports]
  if {$path_end eq ""} {
    return [list none none - -]
  }
  set slack [get_property $path_end slack]
  set clock [get_name [get_property $path_end endpoint_clock]]
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  if {$start in $::reset_left_out} {
    puts "FAIL report: the worst $side path at [get_full_name [lindex $ports 0]] starts at reset port $start"
    puts "$::check_name: report unreadable"
    exit 2
  }
  if {$direction eq "input"} {
    set arrival [get_property [lindex $points 0] arrival]
    set figure [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    set pin [get_full_name [get_property [lindex $points 0] pin]]
  } else {
    set figure [get_property [lindex $points end] arrival]
    set pin [get_full_name [get_property [lindex $points end] pin]]
  }
  return [list [format %.3f $figure] [format %.3f $slack] $pin $clock]
}

proc worst_value {objects property} {
  set worst 0.0
  foreach object $objects {
    set value [get_property $object $property]
    if {$value ne "" && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The clock port that the model relates an interface to
proc model_clock {name} {
  global interface_clock
  if {![info exists interface_clock($name)]} {
    return -
  }
  return [join [lmap source [get_property $interface_clock($name) sources] {get_full_name $source}] ,]
}

# The model's operating point on its tables: the slew at its clock pin and
# at the interface's pins, and the load on an output
proc model_point {name direction patterns} {
  global interface_clock prefix
  if {![info exists interface_clock($name)]} {
    return [list - - -]
  }
  set clock_pins {}
  foreach source [get_property $interface_clock($name) sources] {
    lappend clock_pins [get_pins $prefix[get_full_name $source]]
  }
  set pins [get_pins $prefix$patterns]
  set clock_slew [format %.4f [worst_value $clock_pins slew_max]]
  set pin_slew [format %.4f [worst_value $pins slew_max]]
  set load -
  if {$direction eq "output"} {
    set load 0.0
    foreach net [get_nets -of_objects $pins] {
      with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
      if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)} $text -> net_load]} {
        return [list $clock_slew $pin_slew unparsed]
      }
      set load [expr {max($load, $net_load)}]
    }
    set load [format %.5f $load]
  }
  return [list $clock_slew $pin_slew $load]
}

set figures {}
foreach {name direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    lappend figures [list $name $direction - none none none none 0.0000 - - - - "no port"]
    continue
  }
  lassign [port_figure max $direction $ports] late setup_slack late_pin clock
  lassign [port_figure min $direction $ports] early hold_slack early_pin
  set port_slew [format %.4f [worst_value $ports slew_max]]
  if {$view eq "model"} {
    set clock [model_clock $name]
    lassign [model_point $name $direction $patterns] clock_slew pin_slew load
  } else {
    lassign {- - -} clock_slew pin_slew load
  }
  set note ""
  if {$late eq "none" || $early eq "none"} {
    set note "no constrained path on a side"
  }
  lappend figures [list $name $direction $clock $late $early $setup_slack $hold_slack \
                     $port_slew $clock_slew $pin_slew $load $late_pin $note]
}

# core_clk_out is a clock in the flat session and a clock arc of the model,
# so its figure is the clock arrival of the rising edge at the port
set clock_figure [list none none -]
set clock_names {}
with_output_to_variable text [list report_arrival -digits 4 [get_ports $clock_output]]
set rows 0
set late_values {}
set early_values {}
foreach line [split $text \n] {
  if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f \S+$} $line -> clock early late]} {
    lappend early_values $early
    lappend late_values $late
    lappend clock_names $clock
    incr rows
  } elseif {[string trim $line] ne "" && ![regexp {^\(\S+ [v^]\) r \S+ f \S+$} $line]} {
    puts "FAIL report: arrival at $clock_output not understood: $line"
    puts "$check_name: report unreadable"
    exit 2
  }
}
if {$rows} {
  set clock_figure [list [format %.3f [tcl::mathfunc::max {*}$late_values]] \
                      [format %.3f [tcl::mathfunc::min {*}$early_values]] [join [lsort -unique $clock_names] ,]]
  if {$view eq "model"} {
    lset clock_figure 2 [model_clock $clock_output]
  }
}
set clock_port_slew [format %.4f [worst_value [get_ports $clock_output] slew_max]]
lassign {- -} clock_slew clock_load
if {$view eq "model"} {
  lassign [model_point $clock_output output $clock_output] clock_slew - clock_load
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set titles {model "the block's Liberty model" flat "flat netlists"}
set out [open $report w]
puts $out "Port timing of prx_top on [dict get $titles $view], mode $mode, corner $corner_name"
puts $out ""
foreach {label path} $inputs {
  puts $out [format "%-22s %s" $label $path]
}
puts $out [format "%-22s %s" session $view]
puts $out ""
puts $out "== annotation"
puts $out [format "%-34s %6d" "drivers without parasitics" [llength $unannotated]]
puts $out [format "%-34s %6d" "of them with loads" [llength $missing]]
foreach name [lrange $missing 0 19] {
  puts $out "  $name"
}
puts $out ""
puts $out "== ports"
puts $out "Times in ns from the clock edge at the clock port. An input gives the latest"
puts $out "and earliest arrival that its checks allow, an output its latest and earliest"
puts $out "arrival. Slews in ns and loads in pF; the model's columns give its operating"
puts $out "point, the clock pin slew, the slew at its pins and the load on an output."
puts $out [format "%-12s %-9s %-12s %8s %8s %8s %8s %9s %8s %8s %8s  %s" \
             interface direction clock late_ns early_ns setup_ns hold_ns port_slew clk_slew pin_slew load_pf worst_pin]
foreach figure $figures {
  lassign $figure name direction clock late early setup hold port_slew clock_slew pin_slew load pin note
  set line [format "%-12s %-9s %-12s %8s %8s %8s %8s %9s %8s %8s %8s  %s" \
              $name $direction $clock $late $early $setup $hold $port_slew $clock_slew $pin_slew $load $pin]
  if {$note ne ""} {
    append line "  $note"
  }
  puts $out $line
}
lassign $clock_figure late early clock
puts $out [format "%-12s %-9s %-12s %8s %8s %8s %8s %9s %8s %8s %8s  %s" \
             $clock_output clock $clock $late $early - - $clock_port_slew $clock_slew - $clock_load $clock_output]
puts $out ""
close $out

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# The table is read back, so that a row in another form fails the run
set in [open $report]
set text [read $in]
close $in

set parsed 0
set timed 0
set section ""
set number {-?\d+\.\d+}
foreach line [split $text \n] {
  if {[regexp {^== (.+)$} $line -> section]} {
    continue
  }
  if {$section ne "ports" || ![regexp {^\S+\s+(input|output|clock)\s} $line]} {
    continue
  }
  if {[regexp "^\\S+\\s+(input|output|clock)\\s+\\S+\\s+($number|none)\\s+($number|none)\\s+($number|none|-)\\s+($number|none|-)\\s+$number\\s" $line -> direction late early]} {
    incr parsed
    if {$late ne "none" && $early ne "none"} {
      incr timed
    }
  }
}

set broken {}
set expected [expr {[llength $figures] + 1}]
if {$parsed != $expected} {
  lappend broken "ports has $parsed of $expected rows"
}
if {$timed == 0} {
  lappend broken "no port was timed"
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
