# -----------------------------------------------------------------------------
# power.tcl  Power of the block over one activity window
# -----------------------------------------------------------------------------

foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}

# The hierarchy is kept, so that each partition takes its own SPEF
link_design -hier prx_top
read_sdc $::env(POWER_SDC)

# Parasitics of the top, then of each partition under its instance
read_spef $::env(POWER_TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $instance $::env(POWER_PART_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6 > $::env(POWER_REPORT)
puts "power: $::env(POWER_REPORT)"
