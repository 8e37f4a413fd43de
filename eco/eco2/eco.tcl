# -----------------------------------------------------------------------------
# eco.tcl  ECO 2: lane sum rounded to nearest, on partition spares
# -----------------------------------------------------------------------------

# In each lane the base forms the inverted bit 19 of the sum's start value
# as nor(s3_first, acc_q[19]). Rounding clears that bit at the first tap,
# so the same net must carry nand(!s3_first, acc_q[19]). A spare nand2
# takes the register and an inverted copy of s3_first, which the base
# already has, the copy that settles first, and its output takes over every
# load of the nor, which is left without a load. The nets are found by function in the base netlist,
# so that this file names no net of one synthesis.
set eco(fanout) 8

# Nets the router may lay again: in each lane the new net, the register
# and the copy of s3_first that gain a load, the nor's output that loses its
# loads and at most two tie nets that lose a spare input. Every other wire
# is held, so the router moves none aside.
set eco(bound) 12

proc lane_register {lane name} {
  return "g_lane\[$lane\].u_lane.${name}\$_DFF_PP0_"
}

set signals $eco_dir/signals.tcl
set arguments {}
foreach lane {0 1} {
  set first [lane_register $lane s3_first]
  set sum   [lane_register $lane {acc_q[19]}]
  lappend arguments --signal "first$lane=q(\"$first\")"
  lappend arguments --signal "sum$lane=q(\"$sum\")"
  lappend arguments --signal "start$lane=~(q(\"$first\") | q(\"$sum\"))"
}
exec python3 scripts/eco_signals.py --netlist $base_dir/final/prx_part.v \
  --liberty $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib {*}$arguments \
  --out $signals >@ stdout
source $signals

proc copies_of {name polarity} {
  global eco_copies
  set names {}
  foreach entry $eco_copies($name) {
    lassign $entry net sense
    if {$sense == $polarity} {
      lappend names $net
    }
  }
  return $names
}

proc eco_edits {} {
  global eco
  foreach lane {0 1} {

    # The base's start bit, carried by one net only
    set old [copies_of start$lane 1]
    if {[llength $old] != 1 || [llength [copies_of start$lane 0]] != 0} {
      error "eco: lane $lane carries its start bit on {$old} and its complement on {[copies_of start$lane 0]}, not on one net"
    }
    set old [eco_net [lindex $old 0]]
    set driver [[$old getFirstOutput] getInst]
    set point [$driver getLocation]
    set loads [eco_loads $old]

    # New start bit
    set gate [eco_spare sg13g2_nand2_1 $point]
    set sum [eco_copy_near [copies_of sum$lane 1] [$gate getLocation]]
    set first_n [eco_copy_first [copies_of first$lane 0] [$gate getLocation]]
    set start [eco_new_net eco2_lane${lane}_start_n]
    eco_connect $gate A $sum
    eco_connect $gate B $first_n
    eco_connect $gate Y $start
    foreach iterm $loads {
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $start
      lappend eco(endpoints) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts "eco: lane $lane start bit from [$driver getName] ([$old getName]) moved to [$gate getName], loads [llength $loads]"
  }
}
