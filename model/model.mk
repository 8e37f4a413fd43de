# -----------------------------------------------------------------------------
# model.mk  Self-test of the reference model
# -----------------------------------------------------------------------------
# Read after eco/eco4.mk, whose patched copy holds the delivered model.

MODEL_DIR ?= build/model

.PHONY: model-test model-test-released model-test-eco3

# One run of the self-test in the simulator: $(1) the folder that holds the
# model's package and the self-test, $(2) the run's folder, $(3) the
# verdict that scripts/model_selftest.py asks for. The failed checks are
# listed in $(2)/failed.txt.
define model_selftest
	@rm -rf $(2)
	@mkdir -p $(2)
	@printf '%s\n' $(abspath $(1))/prx_model_pkg.sv $(abspath $(1))/prx_model_test.sv > $(2)/files.f
	@echo "model self-test on $(1), log in $(2)/run.log"
	@status=0; NUM_THREADS=1 $(SIM_CMD) --zero-delay $(2)/files.f prx_model_test > $(2)/run.log 2>&1 || status=$$?; \
	  $(CHECK_PYTHON) scripts/model_selftest.py --log $(2)/run.log --status $$status --out $(2)/failed.txt $(3)
endef

# The delivered model is release 2.0's source with the model patches of the
# ECOs, as ECO 4's copy holds it. Its self-test must pass.
model-test: $(ECO4_SRC)/applied
	$(call model_selftest,$(ECO4_SRC)/model,$(MODEL_DIR)/eco4,--expect-pass)

# The model as released, without any patch, truncates the lane sum as
# release 2.0 does. The self-test must fail there in exactly the checks
# listed in tests/model/released_fails.txt.
model-test-released:
	$(call model_selftest,model,$(MODEL_DIR)/released,--expect-fails tests/model/released_fails.txt)

# ECO 3's copy holds the model of release 2.2, which release 2.3 kept until
# ECO 4's model patch: ECO 2's patch only. The self-test must fail there in
# exactly the checks of its switch-gap case, which tests/model/eco3_fails.txt
# lists.
model-test-eco3: $(ECO3_SRC)/applied
	$(call model_selftest,$(ECO3_SRC)/model,$(MODEL_DIR)/eco3,--expect-fails tests/model/eco3_fails.txt)
