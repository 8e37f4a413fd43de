# -----------------------------------------------------------------------------
# eco_hooks.tcl  Router options of the metal-only ECO stage
# -----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/pnr_hooks.tcl

# The ECO's nets are routed first and, without timing, keep to their
# guides' layers and shun their neighbours
proc eco_route_options {nets} {
  return [list -first_nets $nets -no_timing]
}
