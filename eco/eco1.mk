# -----------------------------------------------------------------------------
# eco1.mk  ECO 1 sources, netlist, metal layout, checks and hand-off
# -----------------------------------------------------------------------------

ECO1_DIR     ?= build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch eco/eco1/tests.patch)
ECO1_TREES   := rtl model tb tests/switch tests/scan tests/fourstate tests/power \
                tests/run_switch.sh tests/sync_stages.py constraints

.PHONY: eco1-src eco1-synth eco1-equiv eco1-layout eco1-timing eco1-views eco1 eco1-handoff \
        eco1-checks eco1-checks-flat-timing eco1-checks-clock-tree eco1-checks-clock-slew \
        eco1-checks-reset eco1-checks-layout eco1-checks-port-model eco1-checks-sim

# =============================================================================
# Patched copy
# =============================================================================
# The released sources stay as they are. ECO 1 works on a copy of them with
# its patches applied in order, which is made again whenever the content of
# a source or a patch changes. The simulation scripts run from the copy's
# root, so the copy also holds the constraints and helpers they read there.
# A patch that is reversed or already applied fails at once, where patch
# would otherwise stop to ask at a terminal.
ECO1_SOURCES = $(shell find $(ECO1_TREES) -type f 2> /dev/null | sort)

$(ECO1_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES),$(ECO1_TREES))

$(ECO1_SRC)/applied: $(ECO1_DIR)/inputs.sha256
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@tar -cf - $(ECO1_TREES) | tar -xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --forward -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	  echo "eco1: applied $$patch"; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/applied

# File lists of the patched RTL, with every path taken under the copy
ECO1_TOP_FILES  := $(ECO1_SRC)/top.f
ECO1_PART_FILES := $(ECO1_SRC)/part.f

$(ECO1_SRC)/%.f: $(ECO1_SRC)/applied
	@sed -e 's:\(//\|#\).*::' -e 's:^[[:space:]]*::' -e 's:[[:space:]]*$$::' -e '/^$$/d' \
	  -e 's:^+incdir+:+incdir+$(ECO1_SRC)/:' -e '/^[-+]/!s:^:$(ECO1_SRC)/:' $(ECO1_SRC)/rtl/$*/files.f > $@

# =============================================================================
# Synthesis and equivalence of the patched top
# =============================================================================
# The base's own command lines, stamps and partition views, on the patched
# lists and in the ECO's folders. The views are hashed, not made: the
# partition is never built again from here.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/prx_top.v
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv

ECO1_LOGIC := $(ECO1_SYNTH_DIR)/inputs.sha256 $(ECO1_NETLIST) $(ECO1_EQUIV_DIR)/inputs.sha256 $(ECO1_EQUIV_DIR)/proved

$(ECO1_LOGIC): TOP_FILES     = $(ECO1_TOP_FILES)
$(ECO1_LOGIC): PART_FILES    = $(ECO1_PART_FILES)
$(ECO1_LOGIC): SYNTH_TOP_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_LOGIC): EQUIV_TOP_DIR = $(ECO1_EQUIV_DIR)

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_TOP_FILES) $(ECO1_PART_FILES) FORCE
	$(call stamp,$(SYNTH_TOP_INPUTS),$(SYNTH_TOP_RUN) $(SYNTH_VERSION))

$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the ECO 1 prx_top, log in $(ECO1_SYNTH_DIR)/synth.log"
	@$(SYNTH_TOP_RUN) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO1_SYNTH_DIR)/slack.txt

$(ECO1_EQUIV_DIR)/inputs.sha256: $(ECO1_NETLIST) FORCE
	$(call stamp,$< $(call list_files,$(TOP_FILES) $(PART_FILES)) tools/equiv_job.sh,$(EQUIV_TOP_RUN) $(EQUIV_VERSION))

# The mark is left only by a proof, so a failed or open check runs again.
$(ECO1_EQUIV_DIR)/proved: $(ECO1_EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of the ECO 1 prx_top, log in $(ECO1_EQUIV_DIR)"
	@$(EQUIV_TOP_RUN)
	@touch $@

eco1-synth: $(ECO1_NETLIST)
eco1-equiv: $(ECO1_EQUIV_DIR)/proved

# =============================================================================
# Metal-only layout of the top
# =============================================================================
ECO1_TOP_DIR   ?= build/prx_top_eco1
ECO1_STAMPS    := $(ECO1_TOP_DIR)/stamps
ECO1_FINAL     := $(ECO1_TOP_DIR)/final/prx_top
ECO1_VIEWS_DIR := $(ECO1_TOP_DIR)/views
ECO1_EDITS     := eco/eco1/eco.tcl

# The base's final database and partition views are hashed, never made, so
# the base is not laid out again from here. A missing one stops the stage
# at its stamp.
ECO1_ENV := BUILD_DIR=$(ECO1_TOP_DIR) BASE_DIR=$(TOP_DIR) VIEWS_DIR=$(PART_VIEWS_DIR) \
            NETLIST=$(ECO1_NETLIST) SDC_FILE=$(TOP_SDC) ECO_FILE=$(ECO1_EDITS)

ECO1_LAYOUT_IN = $(TOP_DIR)/final/prx_top.odb flow/prx_top/metal_eco.tcl flow/prx_top/setup.tcl \
                 flow/config/prx_top_route.tcl $(ECO1_NETLIST) $(ECO1_EDITS) $(TOP_SDCS) $(PART_VIEWS) \
                 $(FLOW_SETUP) scripts/eco_signals.py $(ECO_PNR_HOOKS) $(PNR_HOOKS)
ECO1_TIMING    = $(TIMING_RUNS:%=$(ECO1_TOP_DIR)/final/timing_%.rpt)
ECO1_VIEWS     = $(VIEW_CORNERS:%=$(ECO1_VIEWS_DIR)/prx_top_%.lib) $(ECO1_VIEWS_DIR)/prx_top.lef \
                 $(foreach mode,$(HANDOFF_MODES),$(VIEW_CORNERS:%=$(ECO1_VIEWS_DIR)/modes/prx_top_$(mode)_%.lib))
ECO1_PINS      = $(ECO1_TOP_DIR)/final/afe_pin_order.csv

.PRECIOUS: $(ECO1_STAMPS)/timing_%.sha256 $(ECO1_STAMPS)/views_%.sha256

# The ECO's checks and hand-off run make again with the top or check folder
# set to the ECO's, where the base's rules name these same files, so these
# rules are left out there.
ifeq ($(filter $(ECO1_TOP_DIR),$(TOP_DIR) $(CHECK_TOP_DIR)),)

$(ECO1_STAMPS)/layout.sha256: $(ECO1_NETLIST) FORCE
	$(call stamp,$(ECO1_LAYOUT_IN),$(ECO1_ENV) $(PNR_STAMP))

$(ECO1_FINAL).odb: PNR_HOOKS = $(ECO_PNR_HOOKS)
$(ECO1_FINAL).odb: $(ECO1_STAMPS)/layout.sha256
	$(call run_stage,$(ECO1_ENV),flow/prx_top/metal_eco.tcl,$(ECO1_TOP_DIR)/logs/metal_eco.log)

$(ECO1_FINAL).def $(ECO1_FINAL).v: $(ECO1_FINAL).odb

# Timing of each mode at each corner
$(ECO1_STAMPS)/timing_%.sha256: $(ECO1_FINAL).odb FORCE
	$(call stamp,$< flow/common/final_timing.tcl flow/common/timing.tcl \
	  constraints/prx_top_$(call mode_of,$*).sdc $(TOP_SDCS) $(PART_VIEWS),$(PNR_STAMP))

$(ECO1_TOP_DIR)/final/timing_%.rpt: $(ECO1_STAMPS)/timing_%.sha256
	@rm -f $@
	$(call run_stage,$(ECO1_ENV) LEVEL=prx_top MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/common/final_timing.tcl,$(ECO1_TOP_DIR)/logs/timing_$*.log)

# GDS with the base partition's GDS merged in
ECO1_GDS_IN = $(ECO1_FINAL).def flow/common/gds.py $(PART_DIR)/final/prx_part.gds $(PART_VIEWS_DIR)/prx_part.lef

$(ECO1_STAMPS)/gds.sha256: $(ECO1_FINAL).odb FORCE
	$(call stamp,$(ECO1_GDS_IN),$(TOP_MACROS))

$(ECO1_FINAL).gds: $(ECO1_STAMPS)/gds.sha256
	$(call gds,$(ECO1_FINAL).def,prx_top, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/lef/%.lef) $(PART_VIEWS_DIR)/prx_part.lef, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/gds/%.gds) $(PART_DIR)/final/prx_part.gds,$@)

# Picture and AFE pin order
$(ECO1_STAMPS)/picture.sha256: $(ECO1_FINAL).odb FORCE
	$(call stamp,$(ECO1_FINAL).def flow/common/picture.tcl $(PART_VIEWS_DIR)/prx_part.lef,$(OPENROAD))

$(ECO1_FINAL).png: $(ECO1_STAMPS)/picture.sha256
	$(call picture,prx_top,$(ECO1_FINAL).def,$@,$(PART_VIEWS_DIR))

$(ECO1_PINS): $(ECO1_FINAL).def scripts/afe_pin_order.py
	$(CHECK_PYTHON) scripts/afe_pin_order.py --def $< --out $@

# Hand-off views, a session for each mode and corner
ECO1_VIEWS_IN = $(ECO1_FINAL).odb flow/prx_top/views.tcl $(TOP_SDCS) $(PART_VIEWS)

$(ECO1_STAMPS)/views_%.sha256: $(ECO1_FINAL).odb FORCE
	$(call stamp,$(ECO1_VIEWS_IN),$(PNR_STAMP))

$(ECO1_VIEWS_DIR)/prx_top_%.lib: $(ECO1_STAMPS)/views_func_a_%.sha256
	$(call run_stage,$(ECO1_ENV) MODE=func_a CORNER=$*,flow/prx_top/views.tcl,$(ECO1_TOP_DIR)/logs/views_func_a_$*.log)

$(ECO1_VIEWS_DIR)/modes/prx_top_%.lib: $(ECO1_STAMPS)/views_%.sha256
	$(call run_stage,$(ECO1_ENV) MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/prx_top/views.tcl,$(ECO1_TOP_DIR)/logs/views_$*.log)

$(ECO1_VIEWS_DIR)/prx_top.lef: $(ECO1_VIEWS_DIR)/prx_top_slow.lib

endif

eco1-layout: $(ECO1_FINAL).odb
eco1-timing: $(ECO1_TIMING)
eco1-views: $(ECO1_VIEWS)

eco1: $(ECO1_FINAL).gds $(ECO1_FINAL).png $(ECO1_PINS) $(ECO1_TIMING) $(ECO1_VIEWS)

# =============================================================================
# Own checks on the ECO's top
# =============================================================================
# The base's checks, pointed at the ECO's final layout and sign-off run and
# writing to folders of their own. The partition is read from the base.
ECO1_CHECK_DIR   ?= build/checks_eco1
ECO1_SIGNOFF_DIR ?= build/signoff/prx_top_eco1
ECO1_HANDOFF_DIR ?= build/handoff_eco1
ECO1_SIM_DIR     ?= build/sim_checks_eco1

ECO1_CHECK_VARS = CHECK_TOP_DIR=$(ECO1_TOP_DIR) CHECK_DIR=$(ECO1_CHECK_DIR) \
                  CHECK_SIGNOFF_TOP=$(ECO1_SIGNOFF_DIR)

eco1-checks-flat-timing:
	@$(MAKE) --no-print-directory check-flat-timing CHECK_SPEF=signoff $(ECO1_CHECK_VARS)

eco1-checks-clock-tree:
	@$(MAKE) --no-print-directory check-clock-tree CHECK_SPEF=signoff $(ECO1_CHECK_VARS)

eco1-checks-clock-slew:
	@$(MAKE) --no-print-directory check-clock-slew CHECK_SPEF=signoff $(ECO1_CHECK_VARS)

eco1-checks-reset:
	@$(MAKE) --no-print-directory check-reset CHECK_SPEF=signoff $(ECO1_CHECK_VARS)

# The metal change leaves the placement as it was, so the starting
# utilization is the base's
eco1-checks-layout:
	@$(MAKE) --no-print-directory check-layout $(ECO1_CHECK_VARS) CHECK_TOP_PLACED=$(TOP_DIR)/place/place.def

eco1-checks-port-model:
	@$(MAKE) --no-print-directory check-port-model $(ECO1_CHECK_VARS)

# The simulation scripts run from the patched copy and read its RTL, bench
# and model, so every path they are given is absolute. The scan chains are
# the base's, since the change moves no register into a chain.
ECO1_SIM_VARS = SIM_TESTS=$(ECO1_SRC)/tests SIM_CMD=$(abspath tools/sim_run.sh) \
                SIM_CHECKS_DIR=$(abspath $(ECO1_SIM_DIR)) \
                SIM_PART_DB=$(abspath $(PART_DIR)/final/prx_part.odb) \
                SIM_TOP_DB=$(abspath $(ECO1_FINAL).odb) \
                SIM_PART_SCAN_REPORT=$(abspath $(PART_DIR)/place/scan_chains.rpt) \
                SIM_TOP_SCAN_REPORT=$(abspath $(TOP_DIR)/place/scan_chains.rpt) \
                SIM_PART_VIEW=$(abspath $(PART_VIEWS_DIR)/prx_part_typ.lib) \
                SIM_SYNTH_PART=$(abspath $(SYNTH_PART_DIR)/prx_part.v) \
                SIM_SYNTH_TOP=$(abspath $(ECO1_NETLIST))

eco1-checks-sim: $(ECO1_SRC)/applied
	@$(MAKE) --no-print-directory -k check-sim $(ECO1_SIM_VARS)

eco1-checks: eco1-checks-flat-timing eco1-checks-clock-tree eco1-checks-clock-slew eco1-checks-reset \
             eco1-checks-layout eco1-checks-port-model eco1-checks-sim

# =============================================================================
# Hand-off
# =============================================================================
# Made as the base's is, with the top taken from the ECO's folder and read
# back against the ECO's sign-off run
ECO1_HANDOFF_VARS = TOP_DIR=$(ECO1_TOP_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) CHECK_DIR=$(ECO1_CHECK_DIR) \
                    CHECK_SIGNOFF_TOP=$(ECO1_SIGNOFF_DIR)

eco1-handoff: eco1
	@rm -rf $(ECO1_HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-files $(ECO1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-sdc $(ECO1_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-readback $(ECO1_HANDOFF_VARS)
