# -----------------------------------------------------------------------------
# eco.tcl  ECO 4: line edges only inside a segment, on top spares
# -----------------------------------------------------------------------------

# The base forms the line unit's raw edge, line_seen and not line_last, on
# one net that feeds only the gate of the edge's other terms. A spare mux2
# passes it while the sequencer's period kind is set and gives the tie-low
# of its other input while the kind is KIND_NONE, and takes over that load.
# The kind's idle decode, nor(kind[0], kind[1]), already stands in the
# base. The nets are found by function in the base netlist, so that this
# file names no net of one synthesis.
set eco(fanout) 8

# Nets the router may lay again: the new net, the raw edge and the idle
# decode that gain a load or lose one, at most two tie nets that lose a
# spare input, and at most three signal nets whose wires cross the spare on
# Metal1 or Metal2. Held, such a wire can block the way to a pin that
# changes net. Every other wire is held, so the router moves none aside.
set eco(bound) 8
set eco(crossing_layers) {Metal1 Via1 Metal2}

set stage2    {u_line_sync.u_line_sync.stage2$_DFF_PP0_}
set line_last {u_line_sync.line_last$_DFF_PP0_}
set kind0     {u_sequencer.kind[0]$_DFFE_PP0P_}
set kind1     {u_sequencer.kind[1]$_DFFE_PP0P_}

set signals $eco_dir/signals.tcl
exec python3 scripts/eco_signals.py --netlist $base_dir/final/prx_top.v \
  --liberty $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --signal "edge=q(\"$stage2\") & ~q(\"$line_last\")" \
  --signal "idle=~(q(\"$kind0\") | q(\"$kind1\"))" \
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

# Signal nets, clocks left out, whose routed wires overlap an instance on
# the given layers
proc eco_crossing_nets {inst layers} {
  set box [$inst getBBox]
  set nets {}
  set shape [odb::dbShape]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} {
        continue
      }
      if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
          && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc eco_edits {} {
  global eco

  # The raw edge, carried by one net only
  set old [copies_of edge 1]
  if {[llength $old] != 1 || [llength [copies_of edge 0]] != 0} {
    error "eco: the raw edge stands on {$old} and its complement on {[copies_of edge 0]}, not on one net"
  }
  set old [eco_net [lindex $old 0]]
  set loads [eco_loads $old]
  if {[llength $loads] != 1} {
    error "eco: the raw edge [$old getName] has [llength $loads] loads, not one"
  }
  set load [lindex $loads 0]
  set point [eco_pin_point $load]

  # Gated edge
  set gate [eco_spare sg13g2_mux2_1 $point]
  set low [[$gate findITerm A1] getNet]
  set tie [expr {$low eq "NULL" ? "NULL" : [$low getFirstOutput]}]
  if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "eco: [$gate getName] has its A1 on no tie-low net"
  }
  set idle [eco_copy_near [copies_of idle 1] [$gate getLocation]]
  set edge [eco_new_net eco4_line_edge]
  eco_connect $gate A0 $old
  eco_connect $gate S $idle
  eco_connect $gate X $edge
  eco_connect [$load getInst] [[$load getMTerm] getName] $edge
  lappend eco(endpoints) "[[$load getInst] getName]/[[$load getMTerm] getName]"
  lappend eco(endpoints) "[$gate getName]/S"

  # Wires across the spare
  foreach net [eco_crossing_nets $gate $eco(crossing_layers)] {
    if {[lsearch -exact $eco(touched) [$net getName]] < 0} {
      eco_touch $net
      puts "eco: [$net getName] crosses [$gate getName] and is routed again"
    }
  }
  puts "eco: raw edge [$old getName] into [[$load getInst] getName] now through [$gate getName], idle decode [$idle getName]"
}
