# -----------------------------------------------------------------------------
# handoff_readback.tcl  Worst slack of one level from hand-off files
# -----------------------------------------------------------------------------

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop_input {text} {
  puts "FAIL input: $text"
  puts "handoff_readback: input unreadable"
  exit 2
}

proc readable {path what} {
  if {$path eq "" || ![file isfile $path] || ![file readable $path]} {
    stop_input "$what '$path' cannot be read"
  }
  return $path
}

# -----------------------------------------------------------------------------
# Kit, level and corner
# -----------------------------------------------------------------------------
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    stop_input "$name is not set"
  }
}
source $root/flow/config/common.tcl

set level       [setting LEVEL prx_top]
set grade       [setting GRADE a133]
set part_grade  [setting PART_GRADE $grade]
set mode        [setting MODE func_a]
set corner_name [setting CORNER slow]
set handoff     [setting HANDOFF_DIR build/handoff]
source $root/flow/config/${level}_floorplan.tcl
if {![info exists corner($corner_name)]} {
  stop_input "corner $corner_name is none of [lsort [array names corner]]"
}
lassign $corner($corner_name) cell_suffix sram_suffix

# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------
set netlist [readable $handoff/$level.v netlist]
set spef    [readable $handoff/${level}_$corner_name.spef parasitics]
set sdc     [readable $handoff/${level}_${grade}_$mode.resolved.sdc "resolved constraints"]

# The kit's rules are nominal, so each corner's SPEF must carry its scale
set in [open $spef]
set head [read $in 4000]
close $in
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $head -> c_scale c_unit]} {
  stop_input "$spef has no *C_UNIT line"
}
if {[string toupper $c_unit] ne "PF" || ![string is double -strict $c_scale]
    || abs($c_scale - $rc_scale($corner_name)) > 1e-9} {
  stop_input "$spef has '*C_UNIT $c_scale $c_unit', $corner_name needs '*C_UNIT $rc_scale($corner_name) PF'"
}

# Standard cells and SRAMs of the kit, and the partition's own func_a model
# of the layout's grade in every mode and grade, as the top is signed off
# on it
read_liberty [readable $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib Liberty]
foreach macro $design(macros) {
  read_liberty [readable $kit(sram)/lib/${macro}_$sram_suffix.lib Liberty]
}
foreach block $design(blocks) {
  read_liberty [readable $handoff/${block}_${part_grade}_func_a_$corner_name.lib "$block model"]
}

read_verilog $netlist
if {[catch {link_design $level} message]} {
  stop_input "$netlist does not link as $level: $message"
}
read_spef $spef
if {[catch {read_sdc $sdc} message]} {
  stop_input "$sdc: $message"
}

# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------
# Max takes setup, recovery and gating checks, min their hold counterparts
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    puts "FAIL report: no timed path, worst slack '$value'"
    exit 2
  }
}
puts [format "readback %s %s %s %s %s setup %.6f hold %.6f" $level $grade $mode $corner_name $cell_suffix \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
