# -----------------------------------------------------------------------------
# eco.tcl  ECO 1: REFUSED interrupt bit on the top's spares
# -----------------------------------------------------------------------------

# The base's nets are found by their function in its final netlist, so that
# this file names no net of one synthesis
set signals $eco_dir/signals.tcl
exec python3 scripts/eco_signals.py --netlist $base_dir/final/prx_top.v \
  --liberty $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --focus {paddr[11:2]=2,3} \
  --signal {status=eq("paddr",11,2,2)} \
  --signal {enable=eq("paddr",11,2,3)} \
  --signal {setup=v("psel") & ~v("penable")} \
  --signal {write_ok=v("psel") & v("penable") & v("pwrite") & ~q("u_apb.pslverr$_DFF_P_")} \
  --signal {enable_write=v("psel") & v("penable") & v("pwrite") & ~q("u_apb.pslverr$_DFF_P_") & eq("paddr",11,2,3)} \
  --out $signals >@ stdout
source $signals

# Spares come from every group of the top, nearest first
set eco(groups)    {apb0 apb1 cmd_sync0 line_sync0 sequencer0 cm0 nco0 results0 results1}
set eco(endpoints) {u_apb.prdata[1]$_DFFE_PP_/D irq}

proc positive {name} {
  global eco_signal
  lassign $eco_signal($name) net polarity
  if {!$polarity} {
    error "eco: the base carries $name only inverted"
  }
  return $net
}

proc point_of {inst_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the base"
  }
  return [$inst getLocation]
}

# The net of a leaf of the tree that clocks a register, or the one nearest
# to a point among the leaves of the registers of a unit, with room for one
# more sink
proc clock_leaf {pattern point} {
  global timing_fanout
  lassign $point px py
  set best ""
  foreach inst [[block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$sinks < $timing_fanout && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf of $pattern has room"
  }
  return [lindex $best 0]
}

proc eco_edits {} {
  global eco eco_signal

  set status_point [point_of {u_apb.irq_overrun$_DFFE_PP0P_}]
  set enable_point [point_of {u_apb.irq_enable$_DFFE_PP0P_}]
  set read_point   [point_of {u_apb.prdata[1]$_DFFE_PP_}]
  set irq_point    [point_of irq_port_buffer]

  # Registers
  set refused [eco_spare $eco(groups) sg13g2_dfrbpq_1 $status_point]
  set refused_enable [eco_spare $eco(groups) sg13g2_dfrbpq_1 $enable_point]
  set refused_q [eco_new_net u_apb.irq_refused]
  set refused_enable_q [eco_new_net u_apb.irq_refused_enable]
  eco_connect $refused Q $refused_q
  eco_connect $refused_enable Q $refused_enable_q
  set reset [[[[block] findInst {u_apb.irq_enable$_DFFE_PP0P_}] findITerm RESET_B] getNet]
  foreach register [list $refused $refused_enable] {
    set here [$register getLocation]
    eco_connect $register CLK [clock_leaf {u_apb.irq_*} $here]
    eco_connect $register RESET_B [eco_signal [$reset getName] $here]
  }

  # Set by an access that ends with PSLVERR, cleared by a W1C of bit 1; the
  # set wins
  set set_gate [eco_spare $eco(groups) sg13g2_nand3_1 $status_point]
  set set_n [eco_new_net eco1_refused_set_n]
  eco_connect $set_gate A [eco_signal psel_port_net [$set_gate getLocation]]
  eco_connect $set_gate B [eco_signal penable_port_net [$set_gate getLocation]]
  eco_connect $set_gate C [eco_signal pslverr_port_net [$set_gate getLocation]]
  eco_connect $set_gate Y $set_n

  set clear_gate [eco_spare $eco(groups) sg13g2_nand3_1 $status_point]
  set clear_n [eco_new_net eco1_refused_clear_n]
  eco_connect $clear_gate A [eco_signal [positive status] [$clear_gate getLocation]]
  eco_connect $clear_gate B [eco_signal [positive write_ok] [$clear_gate getLocation]]
  eco_connect $clear_gate C [eco_signal pwdata_1_port_net [$clear_gate getLocation]]
  eco_connect $clear_gate Y $clear_n

  set hold_gate [eco_spare $eco(groups) sg13g2_nand2_1 $status_point]
  set hold_n [eco_new_net eco1_refused_hold_n]
  eco_connect $hold_gate A $refused_q
  eco_connect $hold_gate B $clear_n
  eco_connect $hold_gate Y $hold_n

  set next_gate [eco_spare $eco(groups) sg13g2_nand2_1 $status_point]
  set refused_d [eco_new_net eco1_refused_d]
  eco_connect $next_gate A $set_n
  eco_connect $next_gate B $hold_n
  eco_connect $next_gate Y $refused_d
  eco_connect $refused D $refused_d
  lappend eco(endpoints) [$refused getName]/D

  # Enable bit, written with IRQ_ENABLE
  lassign $eco_signal(enable_write) write_net write_polarity
  set enable_mux [eco_spare $eco(groups) sg13g2_mux2_1 $enable_point]
  set enable_d [eco_new_net eco1_refused_enable_d]
  set data [eco_signal pwdata_1_port_net [$enable_mux getLocation]]
  eco_connect $enable_mux S [eco_signal $write_net [$enable_mux getLocation]]
  eco_connect $enable_mux A0 [expr {$write_polarity ? $refused_enable_q : $data}]
  eco_connect $enable_mux A1 [expr {$write_polarity ? $data : $refused_enable_q}]
  eco_connect $enable_mux X $enable_d
  eco_connect $refused_enable D $enable_d
  lappend eco(endpoints) [$refused_enable getName]/D

  # Interrupt output: the base's OVERRUN term or the new one
  set irq_buffer [[block] findInst irq_port_buffer]
  set irq_old [[$irq_buffer findITerm A] getNet]
  set irq_gate [eco_spare $eco(groups) sg13g2_a21oi_1 $irq_point]
  set irq_n [eco_new_net eco1_irq_n]
  eco_connect $irq_gate A1 $refused_q
  eco_connect $irq_gate A2 $refused_enable_q
  eco_connect $irq_gate B1 $irq_old
  eco_connect $irq_gate Y $irq_n
  set irq_inverter [eco_spare $eco(groups) sg13g2_inv_1 $irq_point]
  set irq_new [eco_new_net eco1_irq]
  eco_connect $irq_inverter A $irq_n
  eco_connect $irq_inverter Y $irq_new
  eco_connect $irq_buffer A $irq_new

  # Read-back of bit 1: the flop takes its old data, or 1 in the setup of a
  # read of either register whose bit 1 is set
  set read_flop [[block] findInst {u_apb.prdata[1]$_DFFE_PP_}]
  set read_old [[$read_flop findITerm D] getNet]
  set select_gate [eco_spare $eco(groups) sg13g2_a22oi_1 $read_point]
  set select_n [eco_new_net eco1_read_select_n]
  eco_connect $select_gate A1 [eco_signal [positive status] [$select_gate getLocation]]
  eco_connect $select_gate A2 $refused_q
  eco_connect $select_gate B1 [eco_signal [positive enable] [$select_gate getLocation]]
  eco_connect $select_gate B2 $refused_enable_q
  eco_connect $select_gate Y $select_n

  set read_gate [eco_spare $eco(groups) sg13g2_nor2_1 $read_point]
  set read_set [eco_new_net eco1_read_set]
  eco_connect $read_gate A [eco_signal pwrite_port_net [$read_gate getLocation]]
  eco_connect $read_gate B $select_n
  eco_connect $read_gate Y $read_set

  set merge_gate [eco_spare $eco(groups) sg13g2_a21oi_1 $read_point]
  set read_n [eco_new_net eco1_read_n]
  eco_connect $merge_gate A1 $read_set
  eco_connect $merge_gate A2 [eco_signal [positive setup] [$merge_gate getLocation]]
  eco_connect $merge_gate B1 $read_old
  eco_connect $merge_gate Y $read_n
  set read_inverter [eco_spare $eco(groups) sg13g2_inv_1 $read_point]
  set read_d [eco_new_net eco1_read_d]
  eco_connect $read_inverter A $read_n
  eco_connect $read_inverter Y $read_d
  eco_connect $read_flop D $read_d
}
