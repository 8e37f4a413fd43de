# -----------------------------------------------------------------------------
# line_sync_mutant.sby  Prover job for the line unit and its mutant
# -----------------------------------------------------------------------------

[tasks]
idle
idle_free
status

[options]
mode prove
multiclock on
idle:      depth 24
idle_free: depth 24
status:    depth 90

[engines]
smtbmc yices

[script]
read_verilog -formal proof_cells.v
plugin -i slang
idle:      read_slang -D SEQUENCER_RULES --top line_sync_miter prx_top_pkg.sv prx_sync.sv prx_clock_gate.sv prx_line_sync.sv prx_line_sync_mutant.sv line_sync_miter.sv
idle_free: read_slang --top line_sync_miter prx_top_pkg.sv prx_sync.sv prx_clock_gate.sv prx_line_sync.sv prx_line_sync_mutant.sv line_sync_miter.sv
status:    read_slang -D SEQUENCER_RULES -D STATUS_TAPS --top line_sync_miter prx_top_pkg.sv prx_sync.sv prx_clock_gate.sv prx_line_sync.sv prx_line_sync_mutant.sv line_sync_miter.sv
prep -top line_sync_miter

[files]
proof_cells.v
line_sync_miter.sv
prx_top_pkg.sv
prx_sync.sv
prx_clock_gate.sv
prx_line_sync.sv
prx_line_sync_mutant.sv
