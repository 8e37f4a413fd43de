# -----------------------------------------------------------------------------
# prx_top/reset_branch.tcl  Own reset branch for the stream and AFE flops
# -----------------------------------------------------------------------------

# res_valid and afe_convert must fall within 5 ns of core_rst_n, but the
# repaired reset net reaches their registers after some 17 buffers. Their
# reset pins are moved to a branch of their own, taken from the output of
# the reset bypass mux. The timer leaves clear arcs out, so no repair sees
# this path.
set reset_ports {res_valid afe_convert}
set reset_buffer sg13g2_buf_8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]
}

# Port register, behind the port buffer and any delay cells
proc port_register {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "reset branch: no port $port"
  }
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm RESET_B] eq "NULL"} {
    error "reset branch: $port is not driven by a register with a reset"
  }
  return [$driver getInst]
}

# Output net of the first cell ahead of the buffers on a reset pin
proc reset_root {reset_pin} {
  set driver [driver_of [$reset_pin getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    error "reset branch: no driver ahead of [[$reset_pin getInst] getName]/RESET_B"
  }
  return $driver
}

set registers {}
set roots {}
foreach port $reset_ports {
  set register [port_register $port]
  lappend registers $register
  set root [reset_root [$register findITerm RESET_B]]
  dict set roots [[$root getNet] getName] $root
}
if {[dict size $roots] != 1} {
  error "reset branch: the registers of $reset_ports reach [dict size $roots] reset roots"
}
set root [lindex [dict values $roots] 0]
set root_net [$root getNet]

# Branch buffer beside the root driver, which legalization moves into a row
set master [[ord::get_db] findMaster $reset_buffer]
set branch [odb::dbInst_create [block] $master reset_branch]
set branch_net [odb::dbNet_create [block] reset_branch_net]
lassign [[$root getInst] getLocation] x y
$branch setLocation $x $y
$branch setPlacementStatus PLACED
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $branch_net

# Old nets lose a pin and the root gains one, so their wires are taken up
set rerouted [list $root_net]
foreach register $registers {
  set pin [$register findITerm RESET_B]
  lappend rerouted [$pin getNet]
  $pin disconnect
  $pin connect $branch_net
}
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reset branch: [join [lmap register $registers {$register getName}] {, }] from\
  [[$root getInst] getName]/[[$root getMTerm] getName]"
