# -----------------------------------------------------------------------------
# proofs.mk  Formal proofs of RTL changes against the released units
# -----------------------------------------------------------------------------

PROOF_DIR     ?= build/proofs
PROOF_TIMEOUT ?= 1800

.PHONY: proof-line-sync proof-line-sync-status proof-sequencer proof-sequencer-eco3 \
        proof-sequencer-eco4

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

# =============================================================================
# Sequencer and top control mutant 101
# =============================================================================
# The mutant clears a pending STOP on segment_done in every state rather
# than in S_RUN alone. The second substitution puts that clear ahead of the
# case statement, where no other branch assigns stop_pending.
SEQUENCER_PROOF := python3 tests/proofs/sequencer_mutant/run_proof.py
MUTANT_101      := --replace "              stop_pending <= 1'b0;" "" \
                   --replace "      case (state)" \
                             "      if (segment_done && (stop_pending || symbols_complete)) stop_pending <= 1'b0; case (state)"

# Every output in every cycle, with all other inputs free
proof-sequencer:
	$(SEQUENCER_PROOF) $(MUTANT_101) --expect pass --timeout $(PROOF_TIMEOUT) \
	  --out $(PROOF_DIR)/sequencer_mutant

# The same on ECO 3's sequencer, which adds the line unit's running output
proof-sequencer-eco3: $(ECO3_SRC)/applied
	$(SEQUENCER_PROOF) $(MUTANT_101) --rtl-root $(ECO3_SRC) --expect pass --timeout $(PROOF_TIMEOUT) \
	  --out $(PROOF_DIR)/sequencer_mutant_eco3

# The same on ECO 4's sequencer, whose line unit output follows the period
# kind
proof-sequencer-eco4: $(ECO4_SRC)/applied
	$(SEQUENCER_PROOF) $(MUTANT_101) --rtl-root $(ECO4_SRC) --expect pass --timeout $(PROOF_TIMEOUT) \
	  --out $(PROOF_DIR)/sequencer_mutant_eco4
