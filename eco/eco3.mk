# -----------------------------------------------------------------------------
# eco3.mk  ECO 3 sources, new top layout, checks and hand-off
# -----------------------------------------------------------------------------

ECO3_DIR      ?= build/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_PATCHES  := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch \
                   eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch)
ECO3_TREES    := rtl model tb tests constraints designs eco
ECO3_TOP_DIR  ?= build/prx_top_eco3

.PHONY: eco3-src eco3-synth eco3-equiv eco3-place eco3-top eco3 eco3-handoff \
        eco3-checks eco3-checks-timing eco3-checks-layout eco3-checks-port-model eco3-checks-sim

# =============================================================================
# Patched copy
# =============================================================================
# ECO 3 changes the top's logic on top of ECO 2, so the copy takes both
# changes' patches in order. The partition's sources are ECO 2's.
ECO3_SOURCES = $(shell find $(ECO3_TREES) -type f 2> /dev/null | sort)

$(ECO3_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO3_SOURCES) $(ECO3_PATCHES),$(ECO3_TREES))

$(ECO3_SRC)/applied: $(ECO3_DIR)/inputs.sha256
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@tar -cf - $(ECO3_TREES) | tar -xf - -C $(ECO3_SRC)
	@for patch in $(ECO3_PATCHES); do \
	  patch -p1 -s --forward -d $(ECO3_SRC) < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; \
	  echo "eco3: applied $$patch"; \
	done
	@touch $@

eco3-src: $(ECO3_SRC)/applied

# File lists of the copy, with every path in it
ECO3_PART_FILES := $(ECO3_SRC)/part.f
ECO3_TOP_FILES  := $(ECO3_SRC)/top.f

$(ECO3_SRC)/part.f $(ECO3_SRC)/top.f: $(ECO3_SRC)/%.f: $(ECO3_SRC)/applied
	@sed -e 's:\(//\|#\).*::' -e 's:^[[:space:]]*::' -e 's:[[:space:]]*$$::' -e '/^$$/d' \
	  -e 's:^+incdir+:+incdir+$(ECO3_SRC)/:' -e '/^[-+]/!s:^:$(ECO3_SRC)/:' $(ECO3_SRC)/rtl/$*/files.f > $@

# =============================================================================
# Synthesis of the patched top and equivalence
# =============================================================================
# The top is synthesized with the release's command line on the placed
# partition's views, as in a full build
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_NETLIST   := $(ECO3_SYNTH_DIR)/prx_top.v
ECO3_EQUIV_DIR := $(ECO3_DIR)/equiv

ECO3_LOGIC := $(ECO3_SYNTH_DIR)/inputs.sha256 $(ECO3_NETLIST) $(ECO3_EQUIV_DIR)/inputs.sha256 \
              $(ECO3_EQUIV_DIR)/proved

$(ECO3_LOGIC): TOP_FILES     = $(ECO3_TOP_FILES)
$(ECO3_LOGIC): PART_FILES    = $(ECO3_PART_FILES)
$(ECO3_LOGIC): SYNTH_TOP_DIR = $(ECO3_SYNTH_DIR)
$(ECO3_LOGIC): EQUIV_TOP_DIR = $(ECO3_EQUIV_DIR)

$(ECO3_SYNTH_DIR)/inputs.sha256: $(ECO3_TOP_FILES) $(ECO3_PART_FILES) FORCE
	$(call stamp,$(SYNTH_TOP_INPUTS),$(SYNTH_TOP_RUN) $(SYNTH_VERSION))

$(ECO3_NETLIST): $(ECO3_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the ECO 3 prx_top, log in $(ECO3_SYNTH_DIR)/synth.log"
	@$(SYNTH_TOP_RUN) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO3_SYNTH_DIR)/slack.txt

$(ECO3_EQUIV_DIR)/inputs.sha256: $(ECO3_NETLIST) FORCE
	$(call stamp,$< $(call list_files,$(TOP_FILES) $(PART_FILES)) tools/equiv_job.sh,$(EQUIV_TOP_RUN) $(EQUIV_VERSION))

# The mark is left only by a proof, so a failed or open check runs again.
$(ECO3_EQUIV_DIR)/proved: $(ECO3_EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of the ECO 3 prx_top with the patched RTL, log in $(ECO3_EQUIV_DIR)"
	@$(EQUIV_TOP_RUN)
	@touch $@

# The partition's placed views are made first, apart from the rules above:
# those rules' file lists would otherwise reach the release's partition
# synthesis, which its prerequisites run under them.
eco3-synth: $(PART_VIEW_LIB) $(PART_VIEW_LEF)
	@$(MAKE) --no-print-directory $(ECO3_NETLIST)

eco3-equiv: $(ECO3_EQUIV_DIR)/proved

# =============================================================================
# Layout of the top on the ECO 2 partition
# =============================================================================
# The release's top flow runs again with the top's folder set to ECO 3's
# and the partition's views and GDS taken from ECO 2. The partition is not
# laid out again.
ECO3_TOP_VARS = TOP_DIR=$(ECO3_TOP_DIR) TOP_NETLIST=$(ECO3_NETLIST) \
                TOP_PART_VIEWS_DIR=$(ECO2_VIEWS_DIR) TOP_PART_GDS=$(ECO2_FINAL).gds \
                CHECK_TOP_DIR=$(ECO3_TOP_DIR)

eco3-place: eco3-synth $(ECO2_VIEWS)
	@$(MAKE) --no-print-directory place-top $(ECO3_TOP_VARS)

eco3-top: eco3-synth $(ECO2_VIEWS) $(ECO2_FINAL).gds
	@$(MAKE) --no-print-directory route-top views-top pin-order $(ECO3_TOP_VARS)

eco3: eco3-src eco3-synth eco2-part eco3-top eco2-equiv
	@$(MAKE) --no-print-directory eco2-xor-part
	@$(MAKE) --no-print-directory eco3-equiv

# =============================================================================
# Own checks on the ECO 3 layouts
# =============================================================================
# The release's checks, pointed at ECO 2's partition, ECO 3's top and their
# sign-off runs, writing to folders of their own, at both grades
ECO3_CHECK_DIR   ?= build/checks_eco3
ECO3_HANDOFF_DIR ?= build/handoff_eco3
ECO3_SIM_DIR     ?= build/sim_checks_eco3

ECO3_CHECK_VARS = CHECK_PART_DIR=$(ECO2_PART_DIR) CHECK_TOP_DIR=$(ECO3_TOP_DIR) CHECK_DIR=$(ECO3_CHECK_DIR) \
                  CHECK_SIGNOFF_PART=build/signoff/prx_part_eco3 CHECK_SIGNOFF_TOP=build/signoff/prx_top_eco3

eco3-checks-timing:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-flat-timing CHECK_SPEF=signoff $(ECO3_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-clock-tree CHECK_SPEF=signoff $(ECO3_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-clock-slew CHECK_SPEF=signoff $(ECO3_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-reset CHECK_SPEF=signoff $(ECO3_CHECK_VARS)

# The partition's placement is release 2.0's, since ECO 2 moved no cell
eco3-checks-layout:
	@$(MAKE) --no-print-directory check-layout $(ECO3_CHECK_VARS) \
	  CHECK_PART_PLACED=$(PART_DIR)/place/place.def CHECK_TOP_PLACED=$(ECO3_TOP_DIR)/place/place.def

eco3-checks-port-model:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-port-model $(ECO3_CHECK_VARS)

# The simulations run from the patched copy and read its RTL, bench and
# model, so every path they are given is absolute. The partition's scan
# chains are release 2.0's, the top's are ECO 3's own.
ECO3_SIM_VARS = SIM_TESTS=$(abspath $(ECO3_SRC))/tests SIM_CMD=$(abspath tools/sim_run.sh) \
                SIM_CHECKS_DIR=$(abspath $(ECO3_SIM_DIR)) \
                SIM_PART_DB=$(abspath $(ECO2_FINAL).odb) \
                SIM_TOP_DB=$(abspath $(ECO3_TOP_DIR)/final/prx_top.odb) \
                SIM_PART_SCAN_REPORT=$(abspath $(PART_DIR)/place/scan_chains.rpt) \
                SIM_TOP_SCAN_REPORT=$(abspath $(ECO3_TOP_DIR)/place/scan_chains.rpt) \
                SIM_PART_VIEW=$(abspath $(ECO2_VIEWS_DIR)/prx_part_typ.lib) \
                SIM_SYNTH_PART=$(abspath $(ECO2_NETLIST)) \
                SIM_SYNTH_TOP=$(abspath $(ECO3_NETLIST))

ECO3_SIM_RUNS = check-switch-netlist check-power check-scan check-apb-reset $(SIM_GRADES:%=check-sim-grade-%) \
                check-lane-rounding-netlist

eco3-checks-sim: $(ECO3_SRC)/applied
	@$(MAKE) --no-print-directory -k -j$(SIM_JOBS) --output-sync=target NUM_THREADS=1 $(ECO3_SIM_RUNS) \
	  $(ECO3_SIM_VARS) ROUNDING_NETLIST=$(abspath $(ECO2_FINAL).v)

eco3-checks: eco3-checks-timing eco3-checks-layout eco3-checks-port-model eco3-checks-sim

# =============================================================================
# Hand-off
# =============================================================================
# Made as the release's is, with the partition taken from ECO 2's folder
# and the top from ECO 3's, read back against ECO 3's sign-off runs
ECO3_HANDOFF_VARS = PART_DIR=$(ECO2_PART_DIR) TOP_DIR=$(ECO3_TOP_DIR) HANDOFF_DIR=$(ECO3_HANDOFF_DIR) \
                    CHECK_DIR=$(ECO3_CHECK_DIR) CHECK_SIGNOFF_PART=build/signoff/prx_part_eco3 \
                    CHECK_SIGNOFF_TOP=build/signoff/prx_top_eco3

eco3-handoff: eco3
	@rm -rf $(ECO3_HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-files $(ECO3_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-sdc $(ECO3_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-readback $(ECO3_HANDOFF_VARS)
