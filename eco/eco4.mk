# -----------------------------------------------------------------------------
# eco4.mk  ECO 4 sources, new top layout, checks and hand-off
# -----------------------------------------------------------------------------

ECO4_DIR      ?= build/eco4
ECO4_SRC      := $(ECO4_DIR)/src
ECO4_PATCHES  := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch \
                   eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch \
                   eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch)
ECO4_TREES    := rtl model tb tests constraints designs eco
ECO4_TOP_DIR  ?= build/prx_top_eco4

.PHONY: eco4-src eco4-synth eco4-equiv eco4-place eco4-top eco4 eco4-handoff \
        eco4-checks eco4-checks-timing eco4-checks-layout eco4-checks-port-model eco4-checks-sim

# =============================================================================
# Patched copy
# =============================================================================
# ECO 4 changes the top's logic on top of ECO 2 and ECO 3, so the copy
# takes the three changes' patches in order. The partition's sources are
# ECO 2's.
ECO4_SOURCES = $(shell find $(ECO4_TREES) -type f 2> /dev/null | sort)

$(ECO4_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO4_SOURCES) $(ECO4_PATCHES),$(ECO4_TREES))

$(ECO4_SRC)/applied: $(ECO4_DIR)/inputs.sha256
	@rm -rf $(ECO4_SRC)
	@mkdir -p $(ECO4_SRC)
	@tar -cf - $(ECO4_TREES) | tar -xf - -C $(ECO4_SRC)
	@for patch in $(ECO4_PATCHES); do \
	  patch -p1 -s --forward -d $(ECO4_SRC) < $$patch || { echo "eco4: $$patch does not apply"; exit 1; }; \
	  echo "eco4: applied $$patch"; \
	done
	@touch $@

eco4-src: $(ECO4_SRC)/applied

# File lists of the copy, with every path in it
ECO4_PART_FILES := $(ECO4_SRC)/part.f
ECO4_TOP_FILES  := $(ECO4_SRC)/top.f

$(ECO4_SRC)/part.f $(ECO4_SRC)/top.f: $(ECO4_SRC)/%.f: $(ECO4_SRC)/applied
	@sed -e 's:\(//\|#\).*::' -e 's:^[[:space:]]*::' -e 's:[[:space:]]*$$::' -e '/^$$/d' \
	  -e 's:^+incdir+:+incdir+$(ECO4_SRC)/:' -e '/^[-+]/!s:^:$(ECO4_SRC)/:' $(ECO4_SRC)/rtl/$*/files.f > $@

# =============================================================================
# Synthesis of the patched top and equivalence
# =============================================================================
# The top is synthesized with the release's command line on the placed
# partition's views, as in a full build
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_NETLIST   := $(ECO4_SYNTH_DIR)/prx_top.v
ECO4_EQUIV_DIR := $(ECO4_DIR)/equiv

ECO4_LOGIC := $(ECO4_SYNTH_DIR)/inputs.sha256 $(ECO4_NETLIST) $(ECO4_EQUIV_DIR)/inputs.sha256 \
              $(ECO4_EQUIV_DIR)/proved

$(ECO4_LOGIC): TOP_FILES     = $(ECO4_TOP_FILES)
$(ECO4_LOGIC): PART_FILES    = $(ECO4_PART_FILES)
$(ECO4_LOGIC): SYNTH_TOP_DIR = $(ECO4_SYNTH_DIR)
$(ECO4_LOGIC): EQUIV_TOP_DIR = $(ECO4_EQUIV_DIR)

$(ECO4_SYNTH_DIR)/inputs.sha256: $(ECO4_TOP_FILES) $(ECO4_PART_FILES) FORCE
	$(call stamp,$(SYNTH_TOP_INPUTS),$(SYNTH_TOP_RUN) $(SYNTH_VERSION))

$(ECO4_NETLIST): $(ECO4_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the ECO 4 prx_top, log in $(ECO4_SYNTH_DIR)/synth.log"
	@$(SYNTH_TOP_RUN) > $(ECO4_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO4_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO4_SYNTH_DIR)/slack.txt

$(ECO4_EQUIV_DIR)/inputs.sha256: $(ECO4_NETLIST) FORCE
	$(call stamp,$< $(call list_files,$(TOP_FILES) $(PART_FILES)) tools/equiv_job.sh,$(EQUIV_TOP_RUN) $(EQUIV_VERSION))

# The mark is left only by a proof, so a failed or open check runs again.
$(ECO4_EQUIV_DIR)/proved: $(ECO4_EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of the ECO 4 prx_top with the patched RTL, log in $(ECO4_EQUIV_DIR)"
	@$(EQUIV_TOP_RUN)
	@touch $@

# The partition's placed views are made first, apart from the rules above:
# those rules' file lists would otherwise reach the release's partition
# synthesis, which its prerequisites run under them.
eco4-synth: $(PART_VIEW_LIB) $(PART_VIEW_LEF)
	@$(MAKE) --no-print-directory $(ECO4_NETLIST)

eco4-equiv: $(ECO4_EQUIV_DIR)/proved

# =============================================================================
# Layout of the top on the ECO 2 partition
# =============================================================================
# The release's top flow runs again with the top's folder set to ECO 4's
# and the partition's views and GDS taken from ECO 2. The partition is not
# laid out again.
ECO4_TOP_VARS = TOP_DIR=$(ECO4_TOP_DIR) TOP_NETLIST=$(ECO4_NETLIST) \
                TOP_PART_VIEWS_DIR=$(ECO2_VIEWS_DIR) TOP_PART_GDS=$(ECO2_FINAL).gds \
                CHECK_TOP_DIR=$(ECO4_TOP_DIR)

eco4-place: eco4-synth $(ECO2_VIEWS)
	@$(MAKE) --no-print-directory place-top $(ECO4_TOP_VARS)

eco4-top: eco4-synth $(ECO2_VIEWS) $(ECO2_FINAL).gds
	@$(MAKE) --no-print-directory route-top views-top pin-order $(ECO4_TOP_VARS)

eco4: eco4-src eco4-synth eco2-part eco4-top eco2-equiv
	@$(MAKE) --no-print-directory eco2-xor-part
	@$(MAKE) --no-print-directory eco4-equiv

# =============================================================================
# Own checks on the ECO 4 layouts
# =============================================================================
# The release's checks, pointed at ECO 2's partition, ECO 4's top and their
# sign-off runs, writing to folders of their own, at both grades
ECO4_CHECK_DIR   ?= build/checks_eco4
ECO4_HANDOFF_DIR ?= build/handoff_eco4
ECO4_SIM_DIR     ?= build/sim_checks_eco4

ECO4_CHECK_VARS = CHECK_PART_DIR=$(ECO2_PART_DIR) CHECK_TOP_DIR=$(ECO4_TOP_DIR) CHECK_DIR=$(ECO4_CHECK_DIR) \
                  CHECK_SIGNOFF_PART=build/signoff/prx_part_eco4 CHECK_SIGNOFF_TOP=build/signoff/prx_top_eco4

eco4-checks-timing:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-flat-timing CHECK_SPEF=signoff $(ECO4_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-clock-tree CHECK_SPEF=signoff $(ECO4_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-clock-slew CHECK_SPEF=signoff $(ECO4_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-reset CHECK_SPEF=signoff $(ECO4_CHECK_VARS)

# The partition's placement is release 2.0's, since ECO 2 moved no cell
eco4-checks-layout:
	@$(MAKE) --no-print-directory check-layout $(ECO4_CHECK_VARS) \
	  CHECK_PART_PLACED=$(PART_DIR)/place/place.def CHECK_TOP_PLACED=$(ECO4_TOP_DIR)/place/place.def

eco4-checks-port-model:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-port-model $(ECO4_CHECK_VARS)

# The simulations run from the patched copy and read its RTL, bench and
# model, so every path they are given is absolute. The partition's scan
# chains are release 2.0's, the top's are ECO 4's own.
ECO4_SIM_VARS = SIM_TESTS=$(abspath $(ECO4_SRC))/tests SIM_CMD=$(abspath tools/sim_run.sh) \
                SIM_CHECKS_DIR=$(abspath $(ECO4_SIM_DIR)) \
                SIM_PART_DB=$(abspath $(ECO2_FINAL).odb) \
                SIM_TOP_DB=$(abspath $(ECO4_TOP_DIR)/final/prx_top.odb) \
                SIM_PART_SCAN_REPORT=$(abspath $(PART_DIR)/place/scan_chains.rpt) \
                SIM_TOP_SCAN_REPORT=$(abspath $(ECO4_TOP_DIR)/place/scan_chains.rpt) \
                SIM_PART_VIEW=$(abspath $(ECO2_VIEWS_DIR)/prx_part_typ.lib) \
                SIM_SYNTH_PART=$(abspath $(ECO2_NETLIST)) \
                SIM_SYNTH_TOP=$(abspath $(ECO4_NETLIST))

ECO4_SIM_RUNS = check-switch-netlist check-power check-scan check-apb-reset $(SIM_GRADES:%=check-sim-grade-%) \
                check-lane-rounding-netlist

eco4-checks-sim: $(ECO4_SRC)/applied
	@$(MAKE) --no-print-directory -k -j$(SIM_JOBS) --output-sync=target NUM_THREADS=1 $(ECO4_SIM_RUNS) \
	  $(ECO4_SIM_VARS) ROUNDING_NETLIST=$(abspath $(ECO2_FINAL).v)

eco4-checks: eco4-checks-timing eco4-checks-layout eco4-checks-port-model eco4-checks-sim

# =============================================================================
# Hand-off
# =============================================================================
# Made as the release's is, with the partition taken from ECO 2's folder
# and the top from ECO 4's, read back against ECO 4's sign-off runs
ECO4_HANDOFF_VARS = PART_DIR=$(ECO2_PART_DIR) TOP_DIR=$(ECO4_TOP_DIR) HANDOFF_DIR=$(ECO4_HANDOFF_DIR) \
                    CHECK_DIR=$(ECO4_CHECK_DIR) CHECK_SIGNOFF_PART=build/signoff/prx_part_eco4 \
                    CHECK_SIGNOFF_TOP=build/signoff/prx_top_eco4

eco4-handoff: eco4
	@rm -rf $(ECO4_HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-files $(ECO4_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-sdc $(ECO4_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-readback $(ECO4_HANDOFF_VARS)
