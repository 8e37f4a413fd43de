# -----------------------------------------------------------------------------
# sequencer_mutant.sby  Prover job for the sequencer and its mutant
# -----------------------------------------------------------------------------

[tasks]
outputs

[options]
mode prove
multiclock on
depth 12

[engines]
smtbmc yices

[script]
read_verilog -formal proof_cells.v
plugin -i slang
read_slang --top sequencer_miter prx_top_pkg.sv prx_clock_gate.sv prx_sequencer.sv prx_sequencer_mutant.sv sequencer_miter.sv
prep -top sequencer_miter

[files]
proof_cells.v
sequencer_miter.sv
prx_top_pkg.sv
prx_clock_gate.sv
prx_sequencer.sv
prx_sequencer_mutant.sv
