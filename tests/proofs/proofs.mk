# -----------------------------------------------------------------------------
# proofs.mk  Formal proofs of RTL changes against the released units
# -----------------------------------------------------------------------------

PROOF_DIR     ?= build/proofs
PROOF_TIMEOUT ?= 1800

.PHONY: proof-line-sync proof-line-sync-status

# =============================================================================
# Line unit and control mutant 95
# =============================================================================
# The mutant drops the step term of tap_shift, so the taps also shift at
# step 0 of a delay load.
LINE_SYNC_PROOF := python3 tests/proofs/line_sync_mutant/run_proof.py
MUTANT_95       := --replace "  assign tap_shift    = (mode == MODE_DELAYS) && (step != 5'd0);" \
                             "  assign tap_shift    = (mode == MODE_DELAYS);"

# Every output the block reads, the taps outside a delay load, with and
# without the sequencer's rules. Only a proof by induction passes.
proof-line-sync:
	$(LINE_SYNC_PROOF) $(MUTANT_95) --task idle --task idle_free --expect pass \
	  --timeout $(PROOF_TIMEOUT) --out $(PROOF_DIR)/line_sync_mutant

# The taps in every cycle, as the status snapshot copies them. The mutant
# differs there, so this passes only on that counterexample, whose trace is
# kept in the log folder.
proof-line-sync-status:
	$(LINE_SYNC_PROOF) $(MUTANT_95) --task status --expect fail --assertion out_taps_always \
	  --timeout $(PROOF_TIMEOUT) --out $(PROOF_DIR)/line_sync_mutant
