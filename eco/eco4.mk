# -----------------------------------------------------------------------------
# eco4.mk  ECO 4 sources, metal change of the top, checks, hand-off
# -----------------------------------------------------------------------------

ECO4_DIR      ?= build/eco4
ECO4_SRC      := $(ECO4_DIR)/src
ECO4_PATCHES  := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch \
                   eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch \
                   eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch)
ECO4_TREES    := rtl model tb tests constraints designs eco
ECO4_TOP_DIR  ?= build/prx_top_eco4

.PHONY: eco4-src eco4-synth eco4-equiv eco4-layout eco4-top eco4-xor eco4 eco4-handoff \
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
# Metal-only change of ECO 3's top
# =============================================================================
# ECO 4 joins a spare on ECO 3's final top, whose database is hashed, never
# made here, so ECO 3's layout is not made again from these rules. The
# partition is ECO 2's.
ECO4_STAMPS    := $(ECO4_TOP_DIR)/stamps
ECO4_WORK      := $(ECO4_TOP_DIR)/eco
ECO4_FINAL     := $(ECO4_TOP_DIR)/final/prx_top
ECO4_BASE      := $(ECO3_TOP_DIR)/final/prx_top
ECO4_VIEWS_DIR := $(ECO4_TOP_DIR)/views
ECO4_EDITS     := eco/eco4/eco.tcl
ECO4_GUIDE_TOP := Metal4
ECO4_PART      := $(VIEW_CORNERS:%=$(ECO2_VIEWS_DIR)/prx_part_%.lib) \
                  $(VIEW_CORNERS:%=$(ECO2_VIEWS_DIR)/prx_part_clock_%.tcl) \
                  $(ECO2_VIEWS_DIR)/prx_part.lef $(ECO2_VIEWS_DIR)/prx_part_outline.tcl

ECO4_ENV := BUILD_DIR=$(ECO4_TOP_DIR) BASE_DIR=$(ECO3_TOP_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
            ECO_FILE=$(ECO4_EDITS) NETLIST=$(ECO4_NETLIST) SDC_FILE=$(TOP_SDC)

ECO4_EDIT_IN  = $(ECO4_BASE).odb $(ECO4_BASE).v flow/prx_top/eco_edit.tcl flow/common/eco_edit.tcl \
                $(ECO4_EDITS) scripts/eco_signals.py $(ECO4_PART) $(FLOW_SETUP) flow/prx_top/setup.tcl
ECO4_ROUTE_IN = $(ECO4_WORK)/patched.def flow/common/eco_route.tcl flow/config/prx_top_route.tcl \
                $(ECO4_PART) $(FLOW_SETUP) flow/prx_top/setup.tcl
ECO4_FINAL_IN = $(ECO4_WORK)/spliced.def flow/prx_top/eco_final.tcl $(ECO4_PART) $(FLOW_SETUP) \
                flow/prx_top/setup.tcl
ECO4_TIMING   = $(TIMING_RUNS:%=$(ECO4_TOP_DIR)/final/timing_%.rpt)
ECO4_VIEWS    = $(VIEW_CORNERS:%=$(ECO4_VIEWS_DIR)/prx_top_%.lib) $(ECO4_VIEWS_DIR)/prx_top.lef
ECO4_GRADED   = $(GRADED_RUNS:%=$(ECO4_VIEWS_DIR)/grades/prx_top_%.lib)
ECO4_PINS    := $(ECO4_TOP_DIR)/final/afe_pin_order.csv
ECO4_ENDPOINTS = $(foreach tag,base eco,$(foreach corner,slow fast,$(ECO4_WORK)/timing_$(tag)_$(corner).tsv))

.PRECIOUS: $(ECO4_STAMPS)/timing_%.sha256 $(ECO4_STAMPS)/views_%.sha256 $(ECO4_STAMPS)/endpoints_%.sha256

# The checks and hand-off run make again with the top's folder set to
# ECO 4's, where the release's rules name these same files, so these rules
# are left out there.
ifeq ($(filter $(ECO4_TOP_DIR),$(TOP_DIR) $(CHECK_TOP_DIR)),)

# Edits on spares, then the touched nets routed with every other wire held
$(ECO4_STAMPS)/edit.sha256: $(ECO4_NETLIST) FORCE
	$(call stamp,$(ECO4_EDIT_IN),$(ECO4_ENV) $(PNR_STAMP))

$(ECO4_WORK)/patched.def $(ECO4_WORK)/touched.txt $(ECO4_WORK)/endpoints.txt &: $(ECO4_STAMPS)/edit.sha256
	$(call run_stage,$(ECO4_ENV),flow/prx_top/eco_edit.tcl,$(ECO4_TOP_DIR)/logs/eco_edit.log)

$(ECO4_STAMPS)/route.sha256: $(ECO4_WORK)/patched.def FORCE
	$(call stamp,$(ECO4_ROUTE_IN) $(ECO4_WORK)/touched.txt,$(ECO4_GUIDE_TOP) $(PNR_STAMP))

$(ECO4_WORK)/routed.def: $(ECO4_STAMPS)/route.sha256
	$(call run_stage,$(ECO4_ENV) LEVEL_SETUP=flow/prx_top/setup.tcl ECO_WORK=$(ECO4_WORK) \
	  ECO_GUIDE_TOP=$(ECO4_GUIDE_TOP),flow/common/eco_route.tcl,$(ECO4_TOP_DIR)/logs/eco_route.log)

$(ECO4_STAMPS)/splice.sha256: $(ECO4_WORK)/routed.def FORCE
	$(call stamp,$(ECO4_WORK)/routed.def $(ECO4_BASE).def $(ECO4_WORK)/touched.txt scripts/eco_splice.py,)

$(ECO4_WORK)/spliced.def: $(ECO4_STAMPS)/splice.sha256
	$(CHECK_PYTHON) scripts/eco_splice.py --base $(ECO4_BASE).def --routed $(ECO4_WORK)/routed.def \
	  --touched $(ECO4_WORK)/touched.txt --out $@

$(ECO4_STAMPS)/final.sha256: $(ECO4_WORK)/spliced.def FORCE
	$(call stamp,$(ECO4_FINAL_IN),$(PNR_STAMP))

$(ECO4_FINAL).odb: $(ECO4_STAMPS)/final.sha256
	$(call run_stage,$(ECO4_ENV),flow/prx_top/eco_final.tcl,$(ECO4_TOP_DIR)/logs/eco_final.log)

$(ECO4_FINAL).def $(ECO4_FINAL).v: $(ECO4_FINAL).odb

# Timing of each mode at each corner
$(ECO4_STAMPS)/timing_%.sha256: $(ECO4_FINAL).odb FORCE
	$(call stamp,$< flow/common/final_timing.tcl flow/common/timing.tcl $(FLOW_SETUP) flow/prx_top/setup.tcl \
	  $(TOP_SDCS) $(ECO4_PART),$(PNR_STAMP))

$(ECO4_TOP_DIR)/final/timing_%.rpt: $(ECO4_STAMPS)/timing_%.sha256
	@rm -f $@
	$(call run_stage,$(ECO4_ENV) LEVEL=prx_top MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/common/final_timing.tcl,$(ECO4_TOP_DIR)/logs/timing_$*.log)

# Slack through the changed pins on ECO 3's top and on ECO 4's, at the
# layout's grade in func_a
$(ECO4_STAMPS)/endpoints_%.sha256: $(ECO4_FINAL).odb FORCE
	$(call stamp,$(ECO4_FINAL).odb $(ECO4_BASE).odb $(ECO4_WORK)/endpoints.txt flow/prx_top/eco_timing.tcl \
	  flow/common/eco_edit.tcl $(TOP_SDCS) $(ECO4_PART),$(PNR_STAMP))

$(ECO4_WORK)/timing_base_%.tsv: $(ECO4_STAMPS)/endpoints_%.sha256
	$(call run_stage,$(ECO4_ENV) CORNER=$* ECO_TAG=base ECO_LAYOUT=$(ECO4_BASE).odb, \
	  flow/prx_top/eco_timing.tcl,$(ECO4_TOP_DIR)/logs/timing_base_$*.log)

$(ECO4_WORK)/timing_eco_%.tsv: $(ECO4_STAMPS)/endpoints_%.sha256
	$(call run_stage,$(ECO4_ENV) CORNER=$* ECO_TAG=eco,flow/prx_top/eco_timing.tcl,$(ECO4_TOP_DIR)/logs/timing_eco_$*.log)

# GDS with ECO 2's partition merged in, picture and AFE pin order
$(ECO4_STAMPS)/gds.sha256: $(ECO4_FINAL).odb $(ECO2_FINAL).gds FORCE
	$(call stamp,$(ECO4_FINAL).def flow/common/gds.py $(ECO2_FINAL).gds $(ECO2_VIEWS_DIR)/prx_part.lef,$(TOP_MACROS))

$(ECO4_FINAL).gds: $(ECO4_STAMPS)/gds.sha256
	$(call gds,$(ECO4_FINAL).def,prx_top, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/lef/%.lef) $(ECO2_VIEWS_DIR)/prx_part.lef, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/gds/%.gds) $(ECO2_FINAL).gds,$@)

$(ECO4_STAMPS)/picture.sha256: $(ECO4_FINAL).odb FORCE
	$(call stamp,$(ECO4_FINAL).def flow/common/picture.tcl $(ECO2_VIEWS_DIR)/prx_part.lef,$(OPENROAD))

$(ECO4_FINAL).png: $(ECO4_STAMPS)/picture.sha256
	$(call picture,prx_top,$(ECO4_FINAL).def,$@,$(ECO2_VIEWS_DIR))

$(ECO4_PINS): $(ECO4_FINAL).def scripts/afe_pin_order.py
	$(CHECK_PYTHON) scripts/afe_pin_order.py --def $< --out $@

# Hand-off views, a session for each mode and corner
$(ECO4_STAMPS)/views_%.sha256: $(ECO4_FINAL).odb FORCE
	$(call stamp,$(ECO4_FINAL).odb flow/prx_top/views.tcl $(TOP_SDCS) $(ECO4_PART) $(FLOW_SETUP) \
	  flow/prx_top/setup.tcl,$(PNR_STAMP))

$(ECO4_VIEWS_DIR)/prx_top_%.lib: $(ECO4_STAMPS)/views_func_a_%.sha256
	$(call run_stage,$(ECO4_ENV) MODE=func_a CORNER=$*,flow/prx_top/views.tcl,$(ECO4_TOP_DIR)/logs/views_func_a_$*.log)

$(ECO4_VIEWS_DIR)/grades/prx_top_%.lib: $(ECO4_STAMPS)/views_%.sha256
	$(call run_stage,$(ECO4_ENV) GRADE=$(call grade_of,$*) MODE=$(call mode_of,$(call graded_run,$*)) \
	  CORNER=$(call corner_of,$*) VIEW_NAME=prx_top_$* VIEW_DIR=$(ECO4_VIEWS_DIR)/grades, \
	  flow/prx_top/views.tcl,$(ECO4_TOP_DIR)/logs/views_$*.log)

$(ECO4_VIEWS_DIR)/prx_top.lef: $(ECO4_VIEWS_DIR)/prx_top_slow.lib

endif

# =============================================================================
# Unchanged parts of the layout
# =============================================================================
# The ECO may change Metal1 to Metal4 and Via1 to Via3 of the top only:
# its DEF keeps every cell, pin and special net of ECO 3's, and its GDS is
# compared by layer, outside the partitions as well as inside them.
ECO4_XOR_DIR := $(ECO4_TOP_DIR)/xor

$(ECO4_XOR_DIR)/prx_top.rpt: $(ECO4_FINAL).gds $(ECO4_BASE).gds scripts/gds_xor.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r scripts/gds_xor.py -rd before=$(ECO4_BASE).gds -rd after=$< \
	  -rd top=prx_top -rd map_file=$(ECO2_LAYER_MAP) -rd may_change="$(ECO2_LAYERS)" \
	  -rd report=$@ > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	@tail -1 $@

eco4-xor: $(ECO4_XOR_DIR)/prx_top.rpt $(ECO4_PINS)
	$(CHECK_PYTHON) scripts/eco_layers.py --start $(ECO4_BASE).def --result $(ECO4_FINAL).def \
	  --report $(ECO4_XOR_DIR)/prx_top_nets.rpt
	@tail -3 $(ECO4_XOR_DIR)/prx_top_nets.rpt
	diff <(grep -v "^#" $(ECO3_TOP_DIR)/final/afe_pin_order.csv) <(grep -v "^#" $(ECO4_PINS))

# =============================================================================
# Targets
# =============================================================================
eco4-layout: $(ECO4_FINAL).odb
eco4-top: $(ECO4_FINAL).gds $(ECO4_FINAL).png $(ECO4_PINS) $(ECO4_TIMING) $(ECO4_VIEWS) $(ECO4_GRADED) \
          $(ECO4_ENDPOINTS)

# ECO 3's top is made first, apart from these rules, as the base
eco4: eco4-src eco4-synth eco2-part eco2-equiv
	@$(MAKE) --no-print-directory eco3
	@$(MAKE) --no-print-directory eco4-top
	@$(MAKE) --no-print-directory eco4-equiv
	@$(MAKE) --no-print-directory eco4-xor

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

# The placements are release 2.0's partition and ECO 3's top, since
# neither metal change moved a cell
eco4-checks-layout:
	@$(MAKE) --no-print-directory check-layout $(ECO4_CHECK_VARS) \
	  CHECK_PART_PLACED=$(PART_DIR)/place/place.def CHECK_TOP_PLACED=$(ECO3_TOP_DIR)/place/place.def

eco4-checks-port-model:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-port-model $(ECO4_CHECK_VARS)

# The simulations run from the patched copy and read its RTL, bench and
# model, so every path they are given is absolute. The scan chains are
# release 2.0's in the partition and ECO 3's in the top.
ECO4_SIM_VARS = SIM_TESTS=$(abspath $(ECO4_SRC))/tests SIM_CMD=$(abspath tools/sim_run.sh) \
                SIM_CHECKS_DIR=$(abspath $(ECO4_SIM_DIR)) \
                SIM_PART_DB=$(abspath $(ECO2_FINAL).odb) \
                SIM_TOP_DB=$(abspath $(ECO4_TOP_DIR)/final/prx_top.odb) \
                SIM_PART_SCAN_REPORT=$(abspath $(PART_DIR)/place/scan_chains.rpt) \
                SIM_TOP_SCAN_REPORT=$(abspath $(ECO3_TOP_DIR)/place/scan_chains.rpt) \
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
