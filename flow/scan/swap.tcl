# -----------------------------------------------------------------------------
# scan/swap.tcl  Replace functional flops by their scan twins
# -----------------------------------------------------------------------------

set db [ord::get_db]

# Shift enable net
set enable_port [[block] findBTerm $scan(enable_port)]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] $scan(enable_port)]
  $enable_port connect $enable_net
}

# Flops kept plain
set plain_count 0
foreach inst [[block] getInsts] {
  if {[dict exists $scan(swap) [[$inst getMaster] getName]]} {
    incr plain_count
  }
}

# Swap
# odb's swapMaster needs equal pin lists, so each flop is rebuilt under its
# own name with its nets carried over
set swapped 0
foreach inst [scan_candidates] {
  set name   [$inst getName]
  set twin   [$db findMaster [dict get $scan(swap) [[$inst getMaster] getName]]]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $enable_net
  if {$status ne "NONE"} {
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus $status
  }
  incr swapped
}

set plain_count [expr {$plain_count - $swapped}]
puts "scan swap: $swapped flops swapped, $plain_count kept plain"
