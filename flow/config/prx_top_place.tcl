# -----------------------------------------------------------------------------
# config/prx_top_place.tcl  Top placement and repair
# -----------------------------------------------------------------------------

set place(density)       0.50
set place(max_wire)      500

# Gap between a tie cell and its one load
set place(tie_separation) 1.0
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

# -----------------------------------------------------------------------------
# Clock entry
# -----------------------------------------------------------------------------
# The mux gates stand at the row end nearest the clk_a pin, each row below
# running from that end. A number in a row is a gap in um.
set place(entry_port)    clk_a
set place(entry_rows) {
  {u_clock_entry.u_mux.u_gate_a u_clock_entry.u_mux.u_merge 16.32 u_clock_entry.u_core_func u_clock_entry.u_core_merge}
  {u_clock_entry.u_mux.u_clk_a_invert u_clock_entry.u_mux.u_gate_b u_clock_entry.u_mux.u_clk_b_invert
   u_clock_entry.u_core_scan u_clock_entry.u_test_mode_invert}
}

# The port's rise at u_gate_a is slower than its fall, and a NAND2's output
# is the other way round, so equal stages on equal loads shorten the high
# phase by about 20 ps at the slow corner. Both gates of each leg are made
# the small NAND2, and the gap ahead of u_core_func lengthens u_merge's
# output wire until its extra load cancels the difference.
set place(entry_cell)    sg13g2_nand2_1
set place(entry_resized) {
  u_clock_entry.u_mux.u_gate_a
  u_clock_entry.u_mux.u_gate_b
  u_clock_entry.u_mux.u_merge
}

# The scan outputs leave the block, so each goes out through an AND with
# test_mode: 0 in the functional modes, as the RTL ties them, whatever the
# chain's last register holds. A port buffer follows the gate.
set scan(out_gate)       {sg13g2_and2_1 test_mode sg13g2_buf_4}

# Chain hops between pclk and core trees are gated with test_mode after
# their lockup latch, so that no scan data pin follows the other clock
set scan(lockup_gate)    {sg13g2_and2_1 test_mode {*apb_clk}}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
set spare(groups) {
  {apb       {u_apb.*}}
  {cmd_sync  {u_cmd_sync.*}}
  {sequencer {u_sequencer.*}}
  {line_sync {u_line_sync.*}}
  {cm        {u_cm.*}}
  {nco       {u_nco.*}}
  {results   {u_results.*}}
}
