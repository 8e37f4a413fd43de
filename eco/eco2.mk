# -----------------------------------------------------------------------------
# eco2.mk  ECO 2 sources, metal layout, checks and hand-off
# -----------------------------------------------------------------------------

ECO2_DIR      ?= build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch)
ECO2_TREES    := rtl model tb tests constraints designs eco
ECO2_PART_DIR ?= build/prx_part_eco2
ECO2_TOP_DIR  ?= build/prx_top_eco2

.PHONY: eco2-src eco2-synth eco2-equiv eco2-layout eco2-part eco2-top eco2 eco2-xor eco2-xor-part eco2-handoff \
        eco2-checks eco2-checks-timing eco2-checks-layout eco2-checks-port-model eco2-checks-sim

# =============================================================================
# Patched copy
# =============================================================================
# The released sources stay as they are. ECO 2 works on a copy with its
# patches applied in order, made again whenever a source or a patch
# changes. A patch that is reversed or already applied fails at once.
ECO2_SOURCES = $(shell find $(ECO2_TREES) -type f 2> /dev/null | sort)

$(ECO2_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES),$(ECO2_TREES))

$(ECO2_SRC)/applied: $(ECO2_DIR)/inputs.sha256
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@tar -cf - $(ECO2_TREES) | tar -xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --forward -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	  echo "eco2: applied $$patch"; \
	done
	@touch $@

eco2-src: $(ECO2_SRC)/applied

ECO2_PART_FILES := $(ECO2_SRC)/part.f

$(ECO2_SRC)/part.f: $(ECO2_SRC)/applied
	@sed -e 's:\(//\|#\).*::' -e 's:^[[:space:]]*::' -e 's:[[:space:]]*$$::' -e '/^$$/d' \
	  -e 's:^+incdir+:+incdir+$(ECO2_SRC)/:' -e '/^[-+]/!s:^:$(ECO2_SRC)/:' $(ECO2_SRC)/rtl/part/files.f > $@

# =============================================================================
# Synthesis of the patched partition and equivalence
# =============================================================================
# The patched RTL is synthesized with the release's command line, for the
# sign-off's logic checks. The ECO's own netlist, spares, fill and scan
# chains included, is proved equal to the patched RTL as well.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/prx_part.v
ECO2_EQUIV_DIR := $(ECO2_DIR)/equiv

ECO2_LOGIC := $(ECO2_SYNTH_DIR)/inputs.sha256 $(ECO2_NETLIST)

$(ECO2_LOGIC): PART_FILES     = $(ECO2_PART_FILES)
$(ECO2_LOGIC): SYNTH_PART_DIR = $(ECO2_SYNTH_DIR)

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_PART_FILES) FORCE
	$(call stamp,$(SYNTH_PART_INPUTS),$(SYNTH_PART_RUN) $(SYNTH_VERSION))

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of the ECO 2 prx_part, log in $(ECO2_SYNTH_DIR)/synth.log"
	@$(SYNTH_PART_RUN) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO2_SYNTH_DIR)/slack.txt

ECO2_EQUIV_RUN = $(EQUIV) --top prx_part --netlist $(ECO2_PART_DIR)/final/prx_part.v \
                 --work $(ECO2_EQUIV_DIR) --files $(ECO2_PART_FILES) --clock clk --scan

$(ECO2_EQUIV_DIR)/inputs.sha256: $(ECO2_PART_DIR)/final/prx_part.v $(ECO2_PART_FILES) FORCE
	$(call stamp,$< $(call list_files,$(ECO2_PART_FILES)) tools/equiv_job.sh,$(ECO2_EQUIV_RUN) $(EQUIV_VERSION))

# The mark is left only by a proof, so a failed or open check runs again.
$(ECO2_EQUIV_DIR)/proved: $(ECO2_EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of the ECO 2 prx_part with the patched RTL, log in $(ECO2_EQUIV_DIR)"
	@$(ECO2_EQUIV_RUN)
	@touch $@

eco2-synth: $(ECO2_NETLIST)
eco2-equiv: $(ECO2_EQUIV_DIR)/proved

# =============================================================================
# Metal-only layout of the partition
# =============================================================================
# The released partition's final database is hashed, never made, so the
# release is not laid out again from here.
ECO2_STAMPS    := $(ECO2_PART_DIR)/stamps
ECO2_WORK      := $(ECO2_PART_DIR)/eco
ECO2_FINAL     := $(ECO2_PART_DIR)/final/prx_part
ECO2_VIEWS_DIR := $(ECO2_PART_DIR)/views
ECO2_EDITS     := eco/eco2/eco.tcl
ECO2_GUIDE_TOP := Metal4

ECO2_ENV := BUILD_DIR=$(ECO2_PART_DIR) BASE_DIR=$(PART_DIR) ECO_FILE=$(ECO2_EDITS) \
            NETLIST=$(ECO2_NETLIST) SDC_FILE=$(PART_SDC)

ECO2_EDIT_IN  = $(PART_DIR)/final/prx_part.odb $(PART_DIR)/final/prx_part.v flow/prx_part/metal_eco.tcl \
                flow/common/eco_edit.tcl $(ECO2_EDITS) scripts/eco_signals.py $(FLOW_SETUP) flow/prx_part/setup.tcl
ECO2_ROUTE_IN = $(ECO2_WORK)/patched.def flow/common/eco_route.tcl flow/config/prx_part_route.tcl \
                $(FLOW_SETUP) flow/prx_part/setup.tcl
ECO2_FINAL_IN = $(ECO2_WORK)/spliced.def flow/prx_part/eco_final.tcl $(FLOW_SETUP) flow/prx_part/setup.tcl
ECO2_TIMING   = $(TIMING_RUNS:%=$(ECO2_PART_DIR)/final/timing_%.rpt)
ECO2_VIEWS    = $(VIEW_CORNERS:%=$(ECO2_VIEWS_DIR)/prx_part_%.lib) \
                $(VIEW_CORNERS:%=$(ECO2_VIEWS_DIR)/prx_part_clock_%.tcl) \
                $(ECO2_VIEWS_DIR)/prx_part.lef $(ECO2_VIEWS_DIR)/prx_part_outline.tcl
ECO2_GRADED_VIEWS = $(GRADED_RUNS:%=$(ECO2_VIEWS_DIR)/grades/prx_part_%.lib)

.PRECIOUS: $(ECO2_STAMPS)/timing_%.sha256 $(ECO2_STAMPS)/views_%.sha256 $(ECO2_STAMPS)/endpoints_%.sha256

# The ECO's checks and hand-off run make again with the level folders set
# to the ECO's, where the release's rules name these same files, so these
# rules are left out there.
ifeq ($(filter $(ECO2_PART_DIR) $(ECO2_TOP_DIR),$(PART_DIR) $(TOP_DIR) $(CHECK_PART_DIR) $(CHECK_TOP_DIR)),)

# Edits on spares, then the touched nets routed with every other wire held
$(ECO2_STAMPS)/edit.sha256: $(ECO2_NETLIST) FORCE
	$(call stamp,$(ECO2_EDIT_IN),$(ECO2_ENV) $(PNR_STAMP))

$(ECO2_WORK)/patched.def $(ECO2_WORK)/touched.txt $(ECO2_WORK)/endpoints.txt &: $(ECO2_STAMPS)/edit.sha256
	$(call run_stage,$(ECO2_ENV),flow/prx_part/metal_eco.tcl,$(ECO2_PART_DIR)/logs/metal_eco.log)

$(ECO2_STAMPS)/route.sha256: $(ECO2_WORK)/patched.def FORCE
	$(call stamp,$(ECO2_ROUTE_IN) $(ECO2_WORK)/touched.txt,$(ECO2_GUIDE_TOP) $(PNR_STAMP))

$(ECO2_WORK)/routed.def: $(ECO2_STAMPS)/route.sha256
	$(call run_stage,$(ECO2_ENV) LEVEL_SETUP=flow/prx_part/setup.tcl ECO_WORK=$(ECO2_WORK) \
	  ECO_GUIDE_TOP=$(ECO2_GUIDE_TOP),flow/common/eco_route.tcl,$(ECO2_PART_DIR)/logs/eco_route.log)

$(ECO2_WORK)/spliced.def: $(ECO2_WORK)/routed.def $(PART_DIR)/final/prx_part.def scripts/eco_splice.py
	$(CHECK_PYTHON) scripts/eco_splice.py --base $(PART_DIR)/final/prx_part.def --routed $< \
	  --touched $(ECO2_WORK)/touched.txt --out $@

$(ECO2_STAMPS)/final.sha256: $(ECO2_WORK)/spliced.def FORCE
	$(call stamp,$(ECO2_FINAL_IN),$(PNR_STAMP))

$(ECO2_FINAL).odb: $(ECO2_STAMPS)/final.sha256
	$(call run_stage,$(ECO2_ENV),flow/prx_part/eco_final.tcl,$(ECO2_PART_DIR)/logs/eco_final.log)

$(ECO2_FINAL).def $(ECO2_FINAL).v: $(ECO2_FINAL).odb

# Timing of each mode at each corner
$(ECO2_STAMPS)/timing_%.sha256: $(ECO2_FINAL).odb FORCE
	$(call stamp,$< flow/common/final_timing.tcl flow/common/timing.tcl $(FLOW_SETUP) flow/prx_part/setup.tcl \
	  $(PART_SDCS),$(PNR_STAMP))

$(ECO2_PART_DIR)/final/timing_%.rpt: $(ECO2_STAMPS)/timing_%.sha256
	@rm -f $@
	$(call run_stage,$(ECO2_ENV) LEVEL=prx_part MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/common/final_timing.tcl,$(ECO2_PART_DIR)/logs/timing_$*.log)

# Slack through the changed pins on the release and on the ECO, at the
# layout's grade in func_a
ECO2_ENDPOINTS = $(foreach tag,base eco,$(foreach corner,slow fast,$(ECO2_WORK)/timing_$(tag)_$(corner).tsv))

$(ECO2_STAMPS)/endpoints_%.sha256: $(ECO2_FINAL).odb FORCE
	$(call stamp,$(ECO2_FINAL).odb $(PART_DIR)/final/prx_part.odb $(ECO2_WORK)/endpoints.txt \
	  flow/prx_part/eco_timing.tcl flow/common/eco_edit.tcl $(PART_SDCS),$(PNR_STAMP))

$(ECO2_WORK)/timing_base_%.tsv: $(ECO2_STAMPS)/endpoints_%.sha256
	$(call run_stage,$(ECO2_ENV) CORNER=$* ECO_TAG=base ECO_LAYOUT=$(PART_DIR)/final/prx_part.odb, \
	  flow/prx_part/eco_timing.tcl,$(ECO2_PART_DIR)/logs/timing_base_$*.log)

$(ECO2_WORK)/timing_eco_%.tsv: $(ECO2_STAMPS)/endpoints_%.sha256
	$(call run_stage,$(ECO2_ENV) CORNER=$* ECO_TAG=eco,flow/prx_part/eco_timing.tcl,$(ECO2_PART_DIR)/logs/timing_eco_$*.log)

# GDS and picture
$(ECO2_STAMPS)/gds.sha256: $(ECO2_FINAL).odb FORCE
	$(call stamp,$(ECO2_FINAL).def flow/common/gds.py,$(PART_MACROS))

$(ECO2_FINAL).gds: $(ECO2_STAMPS)/gds.sha256
	$(call gds,$(ECO2_FINAL).def,prx_part,$(PART_MACROS:%=$(SRAM_DIR)/lef/%.lef), \
	  $(PART_MACROS:%=$(SRAM_DIR)/gds/%.gds),$@)

$(ECO2_STAMPS)/picture.sha256: $(ECO2_FINAL).odb FORCE
	$(call stamp,$(ECO2_FINAL).def flow/common/picture.tcl,$(OPENROAD))

$(ECO2_FINAL).png: $(ECO2_STAMPS)/picture.sha256
	$(call picture,prx_part,$(ECO2_FINAL).def,$@,$(ECO2_VIEWS_DIR))

# Views, a session for each corner, and hand-off models of every grade,
# mode and corner
# The views carry the released floorplan's outline
$(ECO2_PART_DIR)/floorplan/outline.tcl: $(PART_DIR)/floorplan/outline.tcl
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_STAMPS)/views_%.sha256: $(ECO2_FINAL).odb $(ECO2_PART_DIR)/floorplan/outline.tcl FORCE
	$(call stamp,$< $(ECO2_PART_DIR)/floorplan/outline.tcl flow/prx_part/abstract.tcl $(PART_SDCS) \
	  $(FLOW_SETUP) flow/prx_part/setup.tcl,$(PNR_STAMP))

# The abstract written from the ECO's database lists the supply pins first.
# Once it is seen to hold the released pins and obstructions, the released
# LEF stands in its place, so that the top reads the same file.
$(ECO2_VIEWS_DIR)/prx_part_%.lib: $(ECO2_STAMPS)/views_%.sha256 $(PART_VIEWS_DIR)/prx_part.lef
	$(call run_stage,$(ECO2_ENV) CORNER=$* VIEW_SOURCE=$(ECO2_FINAL).odb \
	  VIEW_DIR=$(ECO2_VIEWS_DIR),flow/prx_part/abstract.tcl,$(ECO2_PART_DIR)/logs/views_$*.log)
	$(if $(filter slow,$*),mv $(ECO2_VIEWS_DIR)/prx_part.lef $(ECO2_VIEWS_DIR)/prx_part_written.lef && \
	  $(CHECK_PYTHON) scripts/lef_compare.py --released $(PART_VIEWS_DIR)/prx_part.lef \
	    --written $(ECO2_VIEWS_DIR)/prx_part_written.lef && \
	  cp $(PART_VIEWS_DIR)/prx_part.lef $(ECO2_VIEWS_DIR)/prx_part.lef)

$(ECO2_VIEWS_DIR)/grades/prx_part_%.lib: $(ECO2_STAMPS)/views_%.sha256
	$(call run_stage,$(ECO2_ENV) GRADE=$(call grade_of,$*) MODE=$(call mode_of,$(call graded_run,$*)) \
	  CORNER=$(call corner_of,$*) VIEW_NAME=prx_part_$* VIEW_SOURCE=$(ECO2_FINAL).odb \
	  VIEW_DIR=$(ECO2_VIEWS_DIR)/grades,flow/prx_part/abstract.tcl,$(ECO2_PART_DIR)/logs/views_$*.log)

$(ECO2_VIEWS_DIR)/prx_part.lef $(ECO2_VIEWS_DIR)/prx_part_outline.tcl: $(ECO2_VIEWS_DIR)/prx_part_slow.lib
$(ECO2_VIEWS_DIR)/prx_part_clock_%.tcl: $(ECO2_VIEWS_DIR)/prx_part_%.lib ;

# =============================================================================
# The top on the ECO partition
# =============================================================================
# The top's layout is the release's: its final files are copied and must
# stay byte-identical. It is timed again, its views are written again and
# its GDS is merged again, each with the ECO partition.
ECO2_TOP_FINAL     := $(ECO2_TOP_DIR)/final/prx_top
ECO2_TOP_STAMPS    := $(ECO2_TOP_DIR)/stamps
ECO2_TOP_VIEWS_DIR := $(ECO2_TOP_DIR)/views
ECO2_TOP_ENV       := BUILD_DIR=$(ECO2_TOP_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC)
ECO2_TOP_TIMING     = $(TIMING_RUNS:%=$(ECO2_TOP_DIR)/final/timing_%.rpt)
ECO2_TOP_VIEWS      = $(VIEW_CORNERS:%=$(ECO2_TOP_VIEWS_DIR)/prx_top_%.lib) $(ECO2_TOP_VIEWS_DIR)/prx_top.lef
ECO2_TOP_GRADED     = $(GRADED_RUNS:%=$(ECO2_TOP_VIEWS_DIR)/grades/prx_top_%.lib)
ECO2_PINS          := $(ECO2_TOP_DIR)/final/afe_pin_order.csv

.PRECIOUS: $(ECO2_TOP_STAMPS)/timing_%.sha256 $(ECO2_TOP_STAMPS)/views_%.sha256

$(ECO2_TOP_FINAL).odb: $(TOP_DIR)/final/prx_top.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_TOP_FINAL).def: $(TOP_DIR)/final/prx_top.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_TOP_FINAL).v: $(TOP_DIR)/final/prx_top.v
	@mkdir -p $(@D)
	cp $< $@

ECO2_TOP_COPIES := $(ECO2_TOP_FINAL).odb $(ECO2_TOP_FINAL).def $(ECO2_TOP_FINAL).v

$(ECO2_TOP_STAMPS)/timing_%.sha256: $(ECO2_TOP_COPIES) $(ECO2_VIEWS) FORCE
	$(call stamp,$(ECO2_TOP_FINAL).odb flow/common/final_timing.tcl flow/common/timing.tcl $(FLOW_SETUP) \
	  flow/prx_top/setup.tcl $(TOP_SDCS) $(ECO2_VIEWS),$(PNR_STAMP))

$(ECO2_TOP_DIR)/final/timing_%.rpt: $(ECO2_TOP_STAMPS)/timing_%.sha256
	@rm -f $@
	$(call run_stage,$(ECO2_TOP_ENV) LEVEL=prx_top MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/common/final_timing.tcl,$(ECO2_TOP_DIR)/logs/timing_$*.log)

$(ECO2_TOP_STAMPS)/gds.sha256: $(ECO2_TOP_FINAL).def $(ECO2_FINAL).gds FORCE
	$(call stamp,$(ECO2_TOP_FINAL).def flow/common/gds.py $(ECO2_FINAL).gds $(ECO2_VIEWS_DIR)/prx_part.lef,$(TOP_MACROS))

$(ECO2_TOP_FINAL).gds: $(ECO2_TOP_STAMPS)/gds.sha256
	$(call gds,$(ECO2_TOP_FINAL).def,prx_top, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/lef/%.lef) $(ECO2_VIEWS_DIR)/prx_part.lef, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/gds/%.gds) $(ECO2_FINAL).gds,$@)

$(ECO2_TOP_FINAL).png: $(ECO2_TOP_FINAL).def $(ECO2_VIEWS_DIR)/prx_part.lef flow/common/picture.tcl
	$(call picture,prx_top,$(ECO2_TOP_FINAL).def,$@,$(ECO2_VIEWS_DIR))

$(ECO2_PINS): $(ECO2_TOP_FINAL).def scripts/afe_pin_order.py
	$(CHECK_PYTHON) scripts/afe_pin_order.py --def $< --out $@

$(ECO2_TOP_STAMPS)/views_%.sha256: $(ECO2_TOP_COPIES) $(ECO2_VIEWS) FORCE
	$(call stamp,$(ECO2_TOP_FINAL).odb flow/prx_top/views.tcl $(TOP_SDCS) $(ECO2_VIEWS) $(FLOW_SETUP) \
	  flow/prx_top/setup.tcl,$(PNR_STAMP))

$(ECO2_TOP_VIEWS_DIR)/prx_top_%.lib: $(ECO2_TOP_STAMPS)/views_func_a_%.sha256
	$(call run_stage,$(ECO2_TOP_ENV) MODE=func_a CORNER=$*,flow/prx_top/views.tcl,$(ECO2_TOP_DIR)/logs/views_func_a_$*.log)

$(ECO2_TOP_VIEWS_DIR)/grades/prx_top_%.lib: $(ECO2_TOP_STAMPS)/views_%.sha256
	$(call run_stage,$(ECO2_TOP_ENV) GRADE=$(call grade_of,$*) MODE=$(call mode_of,$(call graded_run,$*)) \
	  CORNER=$(call corner_of,$*) VIEW_NAME=prx_top_$* VIEW_DIR=$(ECO2_TOP_VIEWS_DIR)/grades, \
	  flow/prx_top/views.tcl,$(ECO2_TOP_DIR)/logs/views_$*.log)

$(ECO2_TOP_VIEWS_DIR)/prx_top.lef: $(ECO2_TOP_VIEWS_DIR)/prx_top_slow.lib

endif

# =============================================================================
# Unchanged parts of the layout
# =============================================================================
# The partition keeps its pins and LEF, and the top its DEF, byte for byte.
# The GDS is compared by layer, since the writer stores the time of writing:
# the partition may change Metal1 to Metal4 and Via1 to Via3 only, and the
# top only inside the partition instances, with those same layers.
ECO2_XOR_DIR  := $(ECO2_PART_DIR)/xor
ECO2_LAYERS   := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO2_LAYER_MAP = $(KIT_DIR)/sg13g2.map

$(ECO2_XOR_DIR)/prx_part.rpt: $(ECO2_FINAL).gds $(PART_DIR)/final/prx_part.gds scripts/gds_xor.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r scripts/gds_xor.py -rd before=$(PART_DIR)/final/prx_part.gds -rd after=$< \
	  -rd top=prx_part -rd map_file=$(ECO2_LAYER_MAP) -rd may_change="$(ECO2_LAYERS)" \
	  -rd report=$@ > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	@tail -1 $@

$(ECO2_XOR_DIR)/prx_top.rpt: $(ECO2_TOP_FINAL).gds $(TOP_DIR)/final/prx_top.gds scripts/gds_xor.py
	@mkdir -p $(@D)
	$(KLAYOUT) -b -r scripts/gds_xor.py -rd before=$(TOP_DIR)/final/prx_top.gds -rd after=$< \
	  -rd top=prx_top -rd map_file=$(ECO2_LAYER_MAP) -rd may_change="$(ECO2_LAYERS)" \
	  -rd inside=prx_part -rd report=$@ > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	@tail -1 $@

# The partition's part serves every release built on ECO 2's partition
eco2-xor-part: $(ECO2_XOR_DIR)/prx_part.rpt
	$(CHECK_PYTHON) scripts/lef_compare.py --released $(PART_VIEWS_DIR)/prx_part.lef \
	  --written $(ECO2_VIEWS_DIR)/prx_part_written.lef
	cmp $(PART_VIEWS_DIR)/prx_part.lef $(ECO2_VIEWS_DIR)/prx_part.lef
	$(CHECK_PYTHON) scripts/eco_layers.py --start $(PART_DIR)/final/prx_part.def --result $(ECO2_FINAL).def \
	  --report $(ECO2_XOR_DIR)/prx_part_nets.rpt
	@tail -3 $(ECO2_XOR_DIR)/prx_part_nets.rpt

eco2-xor: eco2-xor-part $(ECO2_XOR_DIR)/prx_top.rpt
	cmp $(TOP_DIR)/final/prx_top.def $(ECO2_TOP_FINAL).def
	diff <(grep -v "^#" $(TOP_DIR)/final/afe_pin_order.csv) <(grep -v "^#" $(ECO2_PINS))

# =============================================================================
# Targets
# =============================================================================
eco2-layout: $(ECO2_FINAL).odb
eco2-part: $(ECO2_FINAL).gds $(ECO2_FINAL).png $(ECO2_TIMING) $(ECO2_VIEWS) $(ECO2_GRADED_VIEWS) $(ECO2_ENDPOINTS)
eco2-top: $(ECO2_TOP_FINAL).gds $(ECO2_TOP_FINAL).png $(ECO2_PINS) $(ECO2_TOP_TIMING) $(ECO2_TOP_VIEWS) \
          $(ECO2_TOP_GRADED)

eco2: eco2-src eco2-synth eco2-part eco2-top eco2-equiv
	@$(MAKE) --no-print-directory eco2-xor

# =============================================================================
# Own checks on the ECO layouts
# =============================================================================
# The release's checks, pointed at the ECO's layouts and sign-off runs and
# writing to folders of their own, at both grades
ECO2_CHECK_DIR   ?= build/checks_eco2
ECO2_HANDOFF_DIR ?= build/handoff_eco2
ECO2_SIM_DIR     ?= build/sim_checks_eco2

ECO2_CHECK_VARS = CHECK_PART_DIR=$(ECO2_PART_DIR) CHECK_TOP_DIR=$(ECO2_TOP_DIR) CHECK_DIR=$(ECO2_CHECK_DIR) \
                  CHECK_SIGNOFF_PART=build/signoff/prx_part_eco2 CHECK_SIGNOFF_TOP=build/signoff/prx_top_eco2

eco2-checks-timing:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-flat-timing CHECK_SPEF=signoff $(ECO2_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-clock-tree CHECK_SPEF=signoff $(ECO2_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-clock-slew CHECK_SPEF=signoff $(ECO2_CHECK_VARS)
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-reset CHECK_SPEF=signoff $(ECO2_CHECK_VARS)

# The metal change leaves the placement as it was, so the starting
# utilization is the release's
eco2-checks-layout:
	@$(MAKE) --no-print-directory check-layout $(ECO2_CHECK_VARS) \
	  CHECK_PART_PLACED=$(PART_DIR)/place/place.def CHECK_TOP_PLACED=$(TOP_DIR)/place/place.def

eco2-checks-port-model:
	@$(MAKE) --no-print-directory -j $(or $(SIGNOFF_JOBS),3) check-port-model $(ECO2_CHECK_VARS)

# The simulations run from the patched copy and read its RTL, bench and
# model, so every path they are given is absolute. The scan chains are the
# release's, since the change moves no register.
ECO2_SIM_VARS = SIM_TESTS=$(abspath $(ECO2_SRC))/tests SIM_CMD=$(abspath tools/sim_run.sh) \
                SIM_CHECKS_DIR=$(abspath $(ECO2_SIM_DIR)) \
                SIM_PART_DB=$(abspath $(ECO2_FINAL).odb) \
                SIM_TOP_DB=$(abspath $(ECO2_TOP_FINAL).odb) \
                SIM_PART_SCAN_REPORT=$(abspath $(PART_DIR)/place/scan_chains.rpt) \
                SIM_TOP_SCAN_REPORT=$(abspath $(TOP_DIR)/place/scan_chains.rpt) \
                SIM_PART_VIEW=$(abspath $(ECO2_VIEWS_DIR)/prx_part_typ.lib) \
                SIM_SYNTH_PART=$(abspath $(ECO2_NETLIST)) \
                SIM_SYNTH_TOP=$(abspath $(SYNTH_TOP_DIR)/prx_top.v)

# The bad-input cases of the simulation scripts run once, on release 2.0,
# and the rounding test joins the layout's runs
ECO2_SIM_RUNS = check-switch-netlist check-power check-scan check-apb-reset $(SIM_GRADES:%=check-sim-grade-%) \
                check-lane-rounding-netlist

eco2-checks-sim: $(ECO2_SRC)/applied
	@$(MAKE) --no-print-directory -k -j$(SIM_JOBS) --output-sync=target NUM_THREADS=1 $(ECO2_SIM_RUNS) \
	  $(ECO2_SIM_VARS) ROUNDING_NETLIST=$(abspath $(ECO2_FINAL).v)

eco2-checks: eco2-checks-timing eco2-checks-layout eco2-checks-port-model eco2-checks-sim

# =============================================================================
# Hand-off
# =============================================================================
# Made as the release's is, with both levels taken from the ECO's folders
# and read back against the ECO's sign-off runs
ECO2_HANDOFF_VARS = PART_DIR=$(ECO2_PART_DIR) TOP_DIR=$(ECO2_TOP_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
                    CHECK_DIR=$(ECO2_CHECK_DIR) CHECK_SIGNOFF_PART=build/signoff/prx_part_eco2 \
                    CHECK_SIGNOFF_TOP=build/signoff/prx_top_eco2

eco2-handoff: eco2
	@rm -rf $(ECO2_HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-files $(ECO2_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-sdc $(ECO2_HANDOFF_VARS)
	@$(MAKE) --no-print-directory handoff-readback $(ECO2_HANDOFF_VARS)
