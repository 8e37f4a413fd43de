# -----------------------------------------------------------------------------
# config/prx_top_place.tcl  Top placement and repair
# -----------------------------------------------------------------------------

set place(density)       0.50
set place(max_wire)      500
set place(repair_timing) 1

# Longest net, port to partition pins, that is left unbuffered
set place(straight_span) 120.0

# Widest gap between stacked SRAMs, or between a result memory and its
# partition, whose ends are kept free of cells, and how far from each end
set place(channel_max)   60.0
set place(mouth)         60.0

# -----------------------------------------------------------------------------
# Cells kept as the netlist has them
# -----------------------------------------------------------------------------
# The glitch-free mux and the test muxes are matched NAND and inverter
# stages, whose sizes set the duty cycle of core. No repair may resize or
# buffer them.
set place(kept) {
  u_clock_entry.u_mux.u_gate_*
  u_clock_entry.u_mux.u_merge
  u_clock_entry.u_mux.u_clk_*_invert
  u_clock_entry.u_test_mode_invert
  u_clock_entry.u_core_*
  u_clock_entry.u_apb_*
}
