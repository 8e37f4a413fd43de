# -----------------------------------------------------------------------------
# config/prx_top_route.tcl  Top routing, antennas and fill
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Capacity kept back on each layer. The top's cells are sparse, but its
# signals cross the centre through narrow channels between the SRAMs and
# the partitions, which the partition's shares overfill.
set route(adjustment) {
  Metal2  0.10
  Metal3  0.10
  Metal4  0.05
  Metal5  0.05
}
set route(repair_timing)   1

# -----------------------------------------------------------------------------
# Antennas, fill and detailed route
# -----------------------------------------------------------------------------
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

# Clock padding beside its gate takes about 0.11 ns. Legalized beyond a
# result bank's SRAM it took up to 0.31 ns and gave a 0.23 ns edge, so a
# cell farther than this from its load is taken out again.
set route(padding_reach)   20.0
