# -----------------------------------------------------------------------------
# figures.tcl  Sign-off stand-in figures of the tiny partition
# -----------------------------------------------------------------------------

# Times the mode SDC itself, helper sourced, in a session of one corner as
# sign-off does, and prints the figures as report.json names them
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $here]]]
source $root/flow/config/common.tcl

set corner_name $::env(CORNER)
lassign $corner($corner_name) cell_suffix sram_suffix
read_liberty $kit(platform)/lib/sg13g2_stdcell_$cell_suffix.lib
read_verilog $here/prx_part.v
link_design prx_part
read_spef $here/prx_part_$corner_name.spef
set ::clock_tree_built 1
read_sdc $here/prx_part_func_a.sdc

foreach check {setup hold} side {max min} {
  puts [format {"%s_slack_func_a_%s_ns": %.6f,} $check $cell_suffix [expr {1e9 * [sta::worst_slack_cmd $side]}]]
}
