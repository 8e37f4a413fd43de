# -----------------------------------------------------------------------------
# synth.tcl  gatesyn script for the partition and the top
# -----------------------------------------------------------------------------

# Words from make: top, files, sdc and out, and optionally threads, resets,
# extra_files (more file lists), box (a module kept as a black box), box_lib
# and box_lef (its views, used where they exist) and hold (instances whose
# cells and wires stay as written).
array set option {threads 4 resets "" extra_files "" box "" box_lib "" box_lef "" hold ""}
array set option $argv
foreach key {top files sdc out} {
  if {![info exists option($key)]} {
    error "synth.tcl: no '$key' given"
  }
}

set_thread_count $option(threads)

# =============================================================================
# Libraries
# =============================================================================
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

# The first Liberty sets the time unit, so the cells come before the macros.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$option(box_lib) ne "" && [file exists $option(box_lib)]} {
  read_liberty $option(box_lib)
}

# Without the technology LEF the library's wire load model is taken, which
# more than doubles the estimate of a large IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$option(box_lef) ne "" && [file exists $option(box_lef)]} {
  read_lef $option(box_lef)
}

# Cells left to layout
# Pads, fill, decap, antenna diodes and bus holders never serve as logic.
# Delay cells are kept for hold repair, scan flops for the scan swap after
# the floorplan and latches for lockups, so synthesis maps to plain flops.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp_2
}

# =============================================================================
# Sources
# =============================================================================
proc list_files {list_file} {
  set found {}
  set folder [file dirname $list_file]
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
      lappend found -include [string range $line 8 end]
      continue
    }
    if {![file exists $line] && [file exists [file join $folder $line]]} {
      set line [file join $folder $line]
    }
    lappend found $line
  }
  close $channel
  return $found
}

# The levels' lists share some files, which are read once.
set sources {}
foreach list_file [concat $option(files) $option(extra_files)] {
  foreach word [list_files $list_file] {
    if {$word ni $sources || $word eq "-include"} {
      lappend sources $word
    }
  }
}

if {$option(box) ne ""} {
  read_rtl -top $option(top) -blackbox $option(box) {*}$sources
} else {
  read_rtl -top $option(top) {*}$sources
}

# =============================================================================
# Settings
# =============================================================================
# Registers keep their names, count and polarity, so that the equivalence
# check and sign-off's rtl check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$option(resets) ne ""} {
  set_reset_inputs $option(resets)
}

# =============================================================================
# Constraints
# =============================================================================
read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the registers' mean clock arrival. A zero latency
# keeps synthesis from adding an estimated tree between port and register.
set_clock_latency 0 [all_clocks]

# Instances named by hold keep their cells and wires. The top's clock entry
# needs this, because its matched kit cells set the duty cycle of core.
if {$option(hold) ne ""} {
  set_dont_touch [get_cells $option(hold)]
}

# =============================================================================
# Synthesis
# =============================================================================
file mkdir $option(out)
file delete -force $option(out)/stages
synthesize -stages $option(out)/stages

# =============================================================================
# Netlist and reports
# =============================================================================
write_netlist $option(out)/$option(top).v

report_results               > $option(out)/results.rpt
report_estimate              > $option(out)/estimate.rpt
report_checks -path_count 20 > $option(out)/paths.rpt
report_check_types           > $option(out)/electrical.rpt
report_cell_usage            > $option(out)/cell_usage.rpt

# A step that was only simulated can hide a wrong netlist, which the
# equivalence check must then catch.
set proof [report_self_check > $option(out)/self_check.rpt]
if {$proof ne "proved"} {
  flow_warning "self-check is '$proof', not 'proved': run the equivalence check before this netlist is used"
}

# Cell counts by kind
set kinds {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq $option(box) || [get_property $cell liberty_cell] eq ""} {
    set kind block
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[string match *tie* $master]} {
    set kind tie
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict incr kinds "$master\t$kind"
}
set registers {}
foreach register [all_registers -cells] {
  dict incr registers [get_property $register ref_name]
}

set channel [open $option(out)/cells.tsv w]
puts $channel "cell\tkind\tcount"
foreach key [lsort [dict keys $kinds]] {
  lassign [split $key \t] master kind
  if {$kind eq "logic" && [dict exists $registers $master]} {
    set kind register
  }
  puts $channel "$master\t$kind\t[dict get $kinds $key]"
}
close $channel

# Worst slack by the layout estimate, which synthesis builds for, and by
# ideal clocks with wires by fan-out alone. The second leaves wide nets
# unbuffered for layout, so it reads lower.
set estimate {}
set channel [open $option(out)/estimate.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
    lappend estimate $slack
  }
}
close $channel

set channel [open $option(out)/slack.txt w]
if {[llength $estimate]} {
  puts $channel "estimate_worst_slack_ns [format %.3f [tcl::mathfunc::min {*}$estimate]]"
}
puts $channel "ideal_worst_slack_ns    [format %.3f [worst_slack -max]]"
puts $channel "ideal_total_negative_ns [format %.3f [total_negative_slack -max]]"
close $channel
