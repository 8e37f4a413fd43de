# -----------------------------------------------------------------------------
# config/scan.tcl  Scan swap map, exclusions and chain settings
# -----------------------------------------------------------------------------

# Functional flop and its scan twin
set scan(swap) {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set scan(masters)     {sg13g2_sdfrbpq_* sg13g2_sdfrbp_*}

set scan(chains)      8
set scan(in_port)     scan_in
set scan(out_port)    scan_out
set scan(enable_port) scan_en

# Clock-mux and reset synchronizers keep their plain flops, and so do the
# mux's enable and stopped flags, which run on clk_a and clk_b even in
# shift. The mux's select synchronizers end in _a and _b, so the pattern
# leaves room for it.
set scan(keep_plain) {
  *u_mux.u_*sync*.stage*
  *u_reset.u_*sync.stage*
  *u_reset_sync.stage*
  *u_mux.enable_*
  *u_mux.stopped_*
}

# First stages of the other synchronizers, which must not end a chain
set scan(first_stage) {*sync*.stage1*}

# Lockup latch, transparent while its clock is low
set scan(lockup_master) sg13g2_dllrq_1
set scan(tie_high)      sg13g2_tiehi

# Chain order runs in bands of this height, west to east and back
set scan(band)        40.0

# Clock pin of a hardened block, which clocks the lockup latch behind it
set scan(block_clock)   clk

# Cell and port of the gate in front of each scan output port, and the
# buffer after it that drives the port, or none. The top sets it, whose
# scan outputs leave the block.
set scan(out_gate)      {}

# Cell and port of the gate after a lockup latch whose hop joins a tree of
# another functional clock, and the root patterns of such trees. None by
# default. The top sets it, whose pclk trees meet core trees on the chains.
set scan(lockup_gate)   {}
