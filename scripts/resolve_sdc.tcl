# -----------------------------------------------------------------------------
# resolve_sdc.tcl  Mode SDC with every port budget resolved
# -----------------------------------------------------------------------------

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop_input {text} {
  puts "FAIL input: $text"
  puts "resolve_sdc: input unreadable"
  exit 2
}

proc readable {path what} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    stop_input "$what '$path' cannot be read"
  }
  return $path
}

# CHECK_ONLY names a resolved file that is only checked, not written
set check_only [setting CHECK_ONLY]
if {$check_only ne ""} {
  set out [readable $check_only "resolved constraints"]
} else {
  # Kit, level and corners
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      stop_input "$name is not set"
    }
  }
  source $root/flow/config/common.tcl

  set level    [setting LEVEL prx_top]
  set mode     [setting MODE func_a]
  set corners  [setting CORNERS {slow typ fast}]
  set netlist  [readable [setting NETLIST build/$level/final/$level.v] netlist]
  set spef_dir [setting SPEF_DIR build/$level/final]
  set view_dir [setting PART_VIEWS build/prx_part/views]
  set grade    [setting GRADE a133]
  set suffix   [expr {$grade eq "a133" ? "" : "_$grade"}]
  set sdc_file [readable [setting SDC_FILE constraints/${level}_$mode$suffix.sdc] "mode constraints"]
  set out      [setting OUT build/handoff/${level}_${grade}_$mode.resolved.sdc]
  source $root/flow/config/${level}_floorplan.tcl

  # The budgets count from the registers' mean clock arrival, which moves with
  # the corner. With every corner loaded, the helper picks the reference pin
  # that lies nearest the mean at all of them, so one file serves each corner.
  define_corners {*}$corners
  foreach name $corners {
    if {![info exists corner($name)]} {
      stop_input "corner $name is none of [lsort [array names corner]]"
    }
    lassign $corner($name) cell_suffix sram_suffix
    read_liberty -corner $name [readable $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib Liberty]
    foreach macro $design(macros) {
      read_liberty -corner $name [readable $kit(sram)/lib/${macro}_$sram_suffix.lib Liberty]
    }
    foreach block $design(blocks) {
      read_liberty -corner $name [readable $view_dir/${block}_$name.lib "$block view"]
    }
  }
  read_verilog $netlist
  if {[catch {link_design $level} message]} {
    stop_input "$netlist does not link as $level: $message"
  }
  foreach name $corners {
    read_spef -corner $name [readable $spef_dir/${level}_$name.spef "$name parasitics"]
  }

  # Mode constraints from the project's root, after the tree. They are read
  # after the parasitics, as sign-off reads them, so that the mean arrival
  # counts the wires. The final stage reads them before its extraction.
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    puts "FAIL sdc: $message"
    exit 1
  }
  file mkdir [file dirname $out]
  write_sdc -no_timestamp -digits 6 $out
}

# -----------------------------------------------------------------------------
# Checks on the written file
# -----------------------------------------------------------------------------
# Continued lines are joined first, so that each command is one line
set in [open $out]
set text [string map [list "\\\n" " "] [read $in]]
close $in

set failures 0
set budgets 0
set referenced 0
set number {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?}
# A file name is a path or ends in a file type, which no pin name does
set file_name {(^|[\s\[\{"])(/[^\s\]\}]*|[^\s\]\}/]+\.(sdc|tcl|lib|spef|v|json|csv))($|[\s\]\}"])}
# The writer's own header comments name the libraries it read, which a
# reader never opens, so comments are left out of the file check
foreach line [split $text "\n"] {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in {source read_sdc include}} {
    puts "FAIL file: $command left in: $line"
    incr failures
  }
  if {[regexp $file_name $line -> _ file]} {
    puts "FAIL file: names $file: $line"
    incr failures
  }
  if {$command in {set_input_delay set_output_delay}} {
    incr budgets
    if {![regexp "^\\s*$command\\s+$number\\s" $line]} {
      puts "FAIL budget: no number: $line"
      incr failures
    } elseif {![regexp {\s-clock\s+\[get_clocks\s} $line]} {
      puts "FAIL budget: no clock: $line"
      incr failures
    }
    if {[regexp {\s-reference_pin\s} $line]} {
      incr referenced
    }
  }
}
if {$budgets == 0} {
  puts "FAIL budget: $out holds no port budget"
  incr failures
}

# Every clock's period must read as a number, since the read-back takes its
# tolerance from the shortest
source $root/scripts/sdc_eval.tcl
if {[catch {sdc_eval::clock_periods $out} periods]} {
  puts "FAIL clock: $periods"
  incr failures
  set periods {}
}

set name [file tail $out]
if {$failures > 0} {
  puts "resolve_sdc: $name, $failures failed"
  exit 1
}
set clocks [join [lmap pair $periods {join $pair " "}] ", "]
puts "PASS $name: $budgets port budgets, $referenced against a reference pin, no file named, clocks $clocks ns"
puts "resolve_sdc: $name, 0 failed"
