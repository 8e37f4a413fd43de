# -----------------------------------------------------------------------------
# sdc_eval.tcl  Mode SDC evaluated without a design
# -----------------------------------------------------------------------------

# The SDC runs in an interpreter of its own, where its Tcl (variables, the
# grade file's settings, if and expr) is evaluated as the timer would, and
# every SDC command is recorded with its words substituted. Object queries
# return their own text, so a recorded command still names its objects.
# Only the project's own files, named from its root, are sourced. A helper
# from elsewhere is recorded as a source command and left out, and a call
# to one is recorded like any other command.
namespace eval sdc_eval {
  variable queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
  }
  variable recorded {}
}

# A word as SDC text, a query's text as it stands
proc sdc_eval::word {text} {
  if {[regexp {^\[(get|all)_\w+( .*)?\]$} $text]} {
    return $text
  }
  return [list $text]
}

# A recorded command as one line of SDC text
proc sdc_eval::line {words} {
  return [join [lmap text $words {word $text}]]
}

proc sdc_eval::query {name args} {
  return "\[[line [concat [list $name] $args]]\]"
}

proc sdc_eval::record {args} {
  variable recorded
  lappend recorded $args
  return ""
}

proc sdc_eval::source_file {child path} {
  if {[file pathtype $path] ne "relative"} {
    return [record source $path]
  }
  eval_file $child $path
}

proc sdc_eval::eval_file {child path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "constraints $path cannot be read"
  }
  set in [open $path]
  set text [read $in]
  close $in
  $child eval $text
}

# SDC commands of a file, in order, each as its list of words
proc sdc_eval::commands {path} {
  variable queries
  variable recorded {}
  set child [interp create]
  interp alias $child source {} sdc_eval::source_file $child
  interp alias $child sdc_record {} sdc_eval::record
  foreach name $queries {
    interp alias $child $name {} sdc_eval::query $name
  }
  $child eval {proc unknown {args} {sdc_record {*}$args}}
  set failed [catch {eval_file $child $path} message]
  interp delete $child
  if {$failed} {
    error "$path: $message"
  }
  return $recorded
}

# The period of every create_clock, as {name period} pairs. A period that is
# not a positive number is an error, never left out.
proc sdc_eval::clock_periods {path} {
  set periods {}
  foreach command [commands $path] {
    if {[lindex $command 0] ne "create_clock"} {
      continue
    }
    set words [lrange $command 1 end]
    set name ""
    set period ""
    for {set index 0} {$index < [llength $words]} {incr index} {
      switch -- [lindex $words $index] {
        -name   { set name   [lindex $words [incr index]] }
        -period { set period [lindex $words [incr index]] }
      }
    }
    if {$name eq ""} {
      set name [lindex $words end]
    }
    if {![string is double -strict $period] || $period <= 0} {
      error "$path: clock $name has period '$period', not a number: [line $command]"
    }
    lappend periods [list $name $period]
  }
  if {[llength $periods] == 0} {
    error "$path defines no clock"
  }
  return $periods
}

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
# tclsh scripts/sdc_eval.tcl periods|commands SDC, from the project's root
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  lassign $argv action path
  if {$action ni {periods commands} || $path eq ""} {
    puts "FAIL usage: sdc_eval.tcl periods|commands SDC"
    exit 2
  }
  if {[catch {
    if {$action eq "periods"} {
      foreach pair [sdc_eval::clock_periods $path] {
        puts "clock [lindex $pair 0] [lindex $pair 1]"
      }
    } else {
      foreach command [sdc_eval::commands $path] {
        puts [sdc_eval::line $command]
      }
    }
  } message]} {
    puts "FAIL sdc: $message"
    exit 2
  }
}
