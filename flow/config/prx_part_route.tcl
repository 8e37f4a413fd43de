# -----------------------------------------------------------------------------
# config/prx_part_route.tcl  Partition routing, antennas and fill
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Capacity kept back on each layer. Metal2 carries most pin access, so it
# gets the largest share, which keeps the detailed route short.
set route(adjustment) {
  Metal2  0.65
  Metal3  0.50
  Metal4  0.15
  Metal5  0.15
}
set route(repair_timing)   1

# -----------------------------------------------------------------------------
# Antennas, fill and detailed route
# -----------------------------------------------------------------------------
# Nets keep 30% below the antenna limit, because the nets of the pins also
# carry the top's wire, which the top cannot protect with a diode where no
# row lies near the pin.
set route(diode)           sg13g2_antennanp
set route(antenna_margin)  30
set route(fill)            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(end_iterations)  64

# -----------------------------------------------------------------------------
# Repair round
# -----------------------------------------------------------------------------
# Hold slack below which the routed database gets a repair round, and the
# most rounds
set route(hold_floor)      0.03
set route(eco_rounds)      3
