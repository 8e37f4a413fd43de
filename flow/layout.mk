# -----------------------------------------------------------------------------
# layout.mk  Layout of both levels, from floorplan to GDS and views
# -----------------------------------------------------------------------------

PART_DIR     ?= build/prx_part
TOP_DIR      ?= build/prx_top
PART_NETLIST ?= $(PART_DIR)/synth/prx_part.v
TOP_NETLIST  ?= $(TOP_DIR)/synth/prx_top.v
# The layout is made at the 147.456 MHz grade, the faster of the two
# (flow/config/common.tcl), and serves both
PART_SDC     ?= constraints/prx_part_func_a_a147.sdc
TOP_SDC      ?= constraints/prx_top_func_a_a147.sdc
VIEW_CORNERS ?= slow typ fast
MODES        ?= func_a func_b scan_shift
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

.PHONY: place-part place-top route-part route-top views-part views-top layout ci-flow

# -----------------------------------------------------------------------------
# Shared inputs
# -----------------------------------------------------------------------------
FLOW_SETUP := flow/common/setup.tcl flow/common/procs.tcl flow/common/tracks.tcl \
              flow/config/common.tcl flow/config/scan.tcl

KIT_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# $(call run_stage,environment,script,log)
define run_stage
	@mkdir -p $(dir $(3))
	$(if $(PNR),,$(error PNR names the router; include tools/tools.mk first))
	$(1) NUM_THREADS=$(NUM_THREADS) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# $(call picture,level,def,png,views)
define picture
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(2) PNG=$(3) VIEWS_DIR=$(4) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(3:.png=.log) 2>&1
endef

# $(call check,level,def,report)
define check
	QT_QPA_PLATFORM=offscreen CHECK_LEVEL=$(1) CHECK_DEF=$(2) VIEWS_DIR=$(TOP_PART_VIEWS_DIR) \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(3) 2>&1 || { grep '^FAIL' $(3); exit 1; }
	@tail -1 $(3)
endef

# $(call gds,def,top,lef files,layout files,gds)
define gds
	$(KLAYOUT) -b -r flow/common/gds.py -rd def_file=$(1) -rd top=$(2) \
	  -rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd map_file=$(KIT_DIR)/sg13g2.map \
	  -rd lef_files="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(3)" \
	  -rd layout_files="$(KIT_DIR)/gds/sg13g2_stdcell.gds $(4)" \
	  -rd allow_empty='$(SRAM_PLACEHOLDERS)' -rd out_file=$(5) > $(5:.gds=_gds.log) 2>&1 \
	  || { tail -20 $(5:.gds=_gds.log); exit 1; }
endef

# The SRAM views name corner and edge cells of their bit arrays that hold
# no layout
SRAM_PLACEHOLDERS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# A stage runs again when its stamp changes, which holds the content of its
# inputs and its command line (stamp, from the Makefile)
PNR_STAMP = $(PNR) $(PNR_VERSION) $(NUM_THREADS)

# Timing reports are named MODE_CORNER
corner_of = $(lastword $(subst _, ,$(1)))
mode_of   = $(patsubst %_$(call corner_of,$(1)),%,$(1))
TIMING_RUNS := $(foreach mode,$(MODES),$(VIEW_CORNERS:%=$(mode)_%))

# Hand-off models are written for every speed grade, mode and corner and
# named LEVEL_GRADE_MODE_CORNER, prx_top_a147_func_b_slow for example. The
# layout's own grade is run(grade) in flow/config/common.tcl.
VIEW_GRADES  ?= a133 a147
LAYOUT_GRADE := $(shell sed -n 's/^set run(grade) *\([[:alnum:]]*\).*/\1/p' flow/config/common.tcl)
grade_of      = $(firstword $(subst _, ,$(1)))
graded_run    = $(patsubst $(call grade_of,$(1))_%,%,$(1))
GRADED_RUNS  := $(foreach grade,$(VIEW_GRADES),$(TIMING_RUNS:%=$(grade)_%))

# Stamps made by pattern rules are kept, or make would take them for
# intermediate files and delete them. Each rule's own pattern is named.
.PRECIOUS: $(PART_DIR)/stamps/abstract_%.sha256 $(PART_DIR)/stamps/views_%.sha256 \
           $(PART_DIR)/stamps/timing_%.sha256 $(TOP_DIR)/stamps/timing_%.sha256 \
           $(TOP_DIR)/stamps/views_%.sha256

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
PART_ENV      := BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC)
PART_SDCS     := $(sort $(PART_SDC) $(wildcard constraints/prx_part_*.sdc constraints/prx_grade_*.sdc))
PART_VIEWS_DIR = $(PART_DIR)/views
PART_MACROS   := RM_IHPSG13_2P_256x32_c2_bm_bist
PART_STAMPS   := $(PART_DIR)/stamps

PART_FLOORPLAN_IN = $(PART_NETLIST) $(PART_SDCS) $(FLOW_SETUP) flow/prx_part/setup.tcl \
                    flow/config/prx_part_floorplan.tcl flow/prx_part/floorplan.tcl flow/scan/swap.tcl
PART_PDN_IN       = $(PART_DIR)/floorplan/floorplan.odb flow/config/prx_part_grid.tcl flow/prx_part/pdn.tcl \
                    $(FLOW_SETUP) flow/prx_part/setup.tcl
PART_PLACE_IN     = $(PART_DIR)/floorplan/pdn.odb flow/config/prx_part_place.tcl flow/prx_part/place.tcl \
                    flow/scan/stitch.tcl flow/common/timing.tcl \
                    $(FLOW_SETUP) flow/prx_part/setup.tcl
PART_CLOCK_IN     = $(PART_DIR)/place/place.odb flow/config/prx_part_clock.tcl flow/prx_part/clock.tcl \
                    flow/common/timing.tcl $(PART_SDCS) $(PNR_HOOKS) \
                    $(FLOW_SETUP) flow/prx_part/setup.tcl
PART_ROUTE_IN     = $(PART_DIR)/clock/clock.odb flow/config/prx_part_clock.tcl \
                    flow/config/prx_part_route.tcl flow/prx_part/route.tcl \
                    $(FLOW_SETUP) flow/prx_part/setup.tcl
PART_ECO_IN       = $(PART_DIR)/route/route.odb flow/config/prx_part_clock.tcl \
                    flow/config/prx_part_route.tcl flow/prx_part/eco.tcl \
                    $(FLOW_SETUP) flow/prx_part/setup.tcl
PART_FINAL_IN     = $(PART_DIR)/eco/eco.odb flow/prx_part/final.tcl \
                    $(FLOW_SETUP) flow/prx_part/setup.tcl

$(PART_STAMPS)/floorplan.sha256: $(PART_NETLIST) FORCE
	$(call stamp,$(PART_FLOORPLAN_IN),$(PART_ENV) $(PNR_STAMP))

$(PART_STAMPS)/pdn.sha256: $(PART_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,$(PART_PDN_IN),$(PNR_STAMP))

$(PART_STAMPS)/place.sha256: $(PART_DIR)/floorplan/pdn.odb FORCE
	$(call stamp,$(PART_PLACE_IN),$(PNR_STAMP))

$(PART_STAMPS)/clock.sha256: $(PART_DIR)/place/place.odb FORCE
	$(call stamp,$(PART_CLOCK_IN),$(PNR_STAMP))

$(PART_STAMPS)/route.sha256: $(PART_DIR)/clock/clock.odb FORCE
	$(call stamp,$(PART_ROUTE_IN),$(PNR_STAMP))

$(PART_STAMPS)/eco.sha256: $(PART_DIR)/route/route.odb FORCE
	$(call stamp,$(PART_ECO_IN) $(ECO_FILE),$(PNR_STAMP))

$(PART_STAMPS)/final.sha256: $(PART_DIR)/eco/eco.odb FORCE
	$(call stamp,$(PART_FINAL_IN),$(PNR_STAMP))

$(PART_DIR)/floorplan/floorplan.odb: $(PART_STAMPS)/floorplan.sha256
	$(call run_stage,$(PART_ENV),flow/prx_part/floorplan.tcl,$(PART_DIR)/logs/floorplan.log)

$(PART_DIR)/floorplan/pdn.odb: $(PART_STAMPS)/pdn.sha256
	$(call run_stage,$(PART_ENV),flow/prx_part/pdn.tcl,$(PART_DIR)/logs/pdn.log)

$(PART_DIR)/place/place.odb: $(PART_STAMPS)/place.sha256
	$(call run_stage,$(PART_ENV),flow/prx_part/place.tcl,$(PART_DIR)/logs/place.log)

$(PART_DIR)/clock/clock.odb: $(PART_STAMPS)/clock.sha256
	$(call run_stage,$(PART_ENV),flow/prx_part/clock.tcl,$(PART_DIR)/logs/clock.log)

$(PART_DIR)/route/route.odb: $(PART_STAMPS)/route.sha256
	$(call run_stage,$(PART_ENV),flow/prx_part/route.tcl,$(PART_DIR)/logs/route.log)

$(PART_DIR)/eco/eco.odb: $(PART_STAMPS)/eco.sha256
	$(call run_stage,$(PART_ENV) ECO_FILE=$(ECO_FILE),flow/prx_part/eco.tcl,$(PART_DIR)/logs/eco.log)

$(PART_DIR)/final/prx_part.odb: $(PART_STAMPS)/final.sha256
	$(call run_stage,$(PART_ENV),flow/prx_part/final.tcl,$(PART_DIR)/logs/final.log)

$(PART_DIR)/place/place.def: $(PART_DIR)/place/place.odb
$(PART_DIR)/final/prx_part.def $(PART_DIR)/final/prx_part.v: $(PART_DIR)/final/prx_part.odb

# Timing of each mode at each corner on the final database, a session each
$(PART_STAMPS)/timing_%.sha256: $(PART_DIR)/final/prx_part.odb FORCE
	$(call stamp,$< flow/common/final_timing.tcl flow/common/timing.tcl $(FLOW_SETUP) flow/prx_part/setup.tcl \
	  $(PART_SDCS),$(PNR_STAMP))

$(PART_DIR)/final/timing_%.rpt: $(PART_STAMPS)/timing_%.sha256
	@rm -f $@
	$(call run_stage,$(PART_ENV) LEVEL=prx_part MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/common/final_timing.tcl,$(PART_DIR)/logs/timing_$*.log)

# GDS and picture
PART_GDS_IN = $(PART_DIR)/final/prx_part.def flow/common/gds.py

$(PART_STAMPS)/gds.sha256: $(PART_DIR)/final/prx_part.odb FORCE
	$(call stamp,$(PART_GDS_IN),$(PART_MACROS))

$(PART_DIR)/final/prx_part.gds: $(PART_STAMPS)/gds.sha256
	$(call gds,$(PART_DIR)/final/prx_part.def,prx_part,$(PART_MACROS:%=$(SRAM_DIR)/lef/%.lef), \
	  $(PART_MACROS:%=$(SRAM_DIR)/gds/%.gds),$@)

$(PART_STAMPS)/picture.sha256: $(PART_DIR)/final/prx_part.odb FORCE
	$(call stamp,$(PART_DIR)/final/prx_part.def flow/common/picture.tcl,$(OPENROAD))

$(PART_DIR)/final/prx_part.png: $(PART_STAMPS)/picture.sha256
	$(call picture,prx_part,$(PART_DIR)/final/prx_part.def,$@,$(PART_VIEWS_DIR))

# Views from placement, for the top's synthesis, and hand-off views from
# the final database. Each corner is written in a session of its own.
$(PART_STAMPS)/abstract_%.sha256: $(PART_DIR)/place/place.odb FORCE
	$(call stamp,$< flow/prx_part/abstract.tcl $(PART_SDCS) $(FLOW_SETUP) flow/prx_part/setup.tcl,$(PNR_STAMP))

$(PART_DIR)/place/prx_part_%.lib: $(PART_STAMPS)/abstract_%.sha256
	$(call run_stage,$(PART_ENV) CORNER=$*,flow/prx_part/abstract.tcl,$(PART_DIR)/logs/abstract_$*.log)

$(PART_STAMPS)/views_%.sha256: $(PART_DIR)/final/prx_part.odb FORCE
	$(call stamp,$< flow/prx_part/abstract.tcl $(PART_SDCS) $(FLOW_SETUP) flow/prx_part/setup.tcl,$(PNR_STAMP))

$(PART_VIEWS_DIR)/prx_part_%.lib: $(PART_STAMPS)/views_%.sha256
	$(call run_stage,$(PART_ENV) CORNER=$* VIEW_SOURCE=$(PART_DIR)/final/prx_part.odb \
	  VIEW_DIR=$(PART_VIEWS_DIR),flow/prx_part/abstract.tcl,$(PART_DIR)/logs/views_$*.log)

# Hand-off models of every grade, mode and corner, a session each
$(PART_VIEWS_DIR)/grades/prx_part_%.lib: $(PART_STAMPS)/views_%.sha256
	$(call run_stage,$(PART_ENV) GRADE=$(call grade_of,$*) MODE=$(call mode_of,$(call graded_run,$*)) \
	  CORNER=$(call corner_of,$*) VIEW_NAME=prx_part_$* VIEW_SOURCE=$(PART_DIR)/final/prx_part.odb \
	  VIEW_DIR=$(PART_VIEWS_DIR)/grades,flow/prx_part/abstract.tcl,$(PART_DIR)/logs/views_$*.log)

$(PART_DIR)/place/prx_part.lef $(PART_DIR)/place/prx_part_outline.tcl: $(PART_DIR)/place/prx_part_slow.lib
$(PART_VIEWS_DIR)/prx_part.lef $(PART_VIEWS_DIR)/prx_part_outline.tcl: $(PART_VIEWS_DIR)/prx_part_slow.lib
$(PART_VIEWS_DIR)/prx_part_clock_%.tcl: $(PART_VIEWS_DIR)/prx_part_%.lib ;

$(PART_DIR)/place/prx_part.png: $(PART_DIR)/place/place.def flow/common/picture.tcl
	$(call picture,prx_part,$<,$@,$(PART_DIR)/place)

$(PART_DIR)/place/check_floorplan.rpt: $(PART_DIR)/place/place.def scripts/check_floorplan.tcl
	$(call check,prx_part,$<,$@)

PART_PLACED_VIEWS := $(VIEW_CORNERS:%=$(PART_DIR)/place/prx_part_%.lib) \
                     $(PART_DIR)/place/prx_part.lef $(PART_DIR)/place/prx_part_outline.tcl
PART_VIEWS        := $(VIEW_CORNERS:%=$(PART_VIEWS_DIR)/prx_part_%.lib) \
                     $(VIEW_CORNERS:%=$(PART_VIEWS_DIR)/prx_part_clock_%.tcl) \
                     $(PART_VIEWS_DIR)/prx_part.lef $(PART_VIEWS_DIR)/prx_part_outline.tcl

place-part: $(PART_PLACED_VIEWS) $(PART_DIR)/place/prx_part.png $(PART_DIR)/place/check_floorplan.rpt

route-part: $(PART_DIR)/final/prx_part.gds $(PART_DIR)/final/prx_part.png \
            $(TIMING_RUNS:%=$(PART_DIR)/final/timing_%.rpt)

HANDOFF_MODES     := $(filter-out func_a,$(MODES))
PART_GRADED_VIEWS := $(GRADED_RUNS:%=$(PART_VIEWS_DIR)/grades/prx_part_%.lib)

views-part: $(PART_VIEWS) $(PART_GRADED_VIEWS)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The top is laid out on the partition's hand-off views, whose clock
# latency its tree is balanced against. A later change can lay out the top
# again around another partition layout with the same pins.
TOP_PART_VIEWS_DIR ?= $(PART_VIEWS_DIR)
TOP_PART_GDS       ?= $(PART_DIR)/final/prx_part.gds
TOP_PART_VIEWS      = $(VIEW_CORNERS:%=$(TOP_PART_VIEWS_DIR)/prx_part_%.lib) \
                      $(VIEW_CORNERS:%=$(TOP_PART_VIEWS_DIR)/prx_part_clock_%.tcl) \
                      $(TOP_PART_VIEWS_DIR)/prx_part.lef $(TOP_PART_VIEWS_DIR)/prx_part_outline.tcl

TOP_ENV     := BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(TOP_PART_VIEWS_DIR) NETLIST=$(TOP_NETLIST) \
               SDC_FILE=$(TOP_SDC)
TOP_SDCS    := $(sort $(TOP_SDC) $(wildcard constraints/prx_top_*.sdc constraints/prx_grade_*.sdc))
TOP_MACROS  := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_STAMPS  := $(TOP_DIR)/stamps

TOP_FLOORPLAN_IN = $(TOP_NETLIST) $(TOP_SDCS) $(FLOW_SETUP) flow/prx_top/setup.tcl \
                   flow/config/prx_top_floorplan.tcl flow/prx_top/floorplan.tcl flow/scan/swap.tcl \
                   $(TOP_PART_VIEWS_DIR)/prx_part.lef $(TOP_PART_VIEWS_DIR)/prx_part_outline.tcl
TOP_PDN_IN       = $(TOP_DIR)/floorplan/floorplan.odb flow/config/prx_top_grid.tcl flow/prx_top/pdn.tcl \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl
TOP_PLACE_IN     = $(TOP_DIR)/floorplan/pdn.odb flow/config/prx_top_place.tcl flow/prx_top/place.tcl \
                   flow/scan/stitch.tcl flow/common/timing.tcl $(TOP_PART_VIEWS) \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl
TOP_CLOCK_IN     = $(TOP_DIR)/place/place.odb flow/config/prx_top_clock.tcl flow/config/prx_top_route.tcl \
                   flow/prx_top/clock.tcl flow/prx_top/balance.tcl \
                   flow/common/timing.tcl $(TOP_SDCS) $(TOP_PART_VIEWS) $(PNR_HOOKS) \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl
TOP_ROUTE_IN     = $(TOP_DIR)/clock/clock.odb flow/config/prx_top_clock.tcl \
                   flow/config/prx_top_route.tcl flow/prx_top/route.tcl \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl
TOP_ECO_IN       = $(TOP_DIR)/route/route.odb flow/config/prx_top_clock.tcl \
                   flow/config/prx_top_route.tcl flow/prx_top/eco.tcl \
                   flow/prx_top/balance.tcl \
                   $(TOP_PART_VIEWS) \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl
TOP_FINAL_IN     = $(TOP_DIR)/eco/eco.odb flow/prx_top/final.tcl \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl

$(TOP_STAMPS)/floorplan.sha256: $(TOP_NETLIST) $(TOP_PART_VIEWS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_IN),$(TOP_ENV) $(PNR_STAMP))

$(TOP_STAMPS)/pdn.sha256: $(TOP_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,$(TOP_PDN_IN),$(PNR_STAMP))

$(TOP_STAMPS)/place.sha256: $(TOP_DIR)/floorplan/pdn.odb FORCE
	$(call stamp,$(TOP_PLACE_IN),$(PNR_STAMP))

$(TOP_STAMPS)/clock.sha256: $(TOP_DIR)/place/place.odb FORCE
	$(call stamp,$(TOP_CLOCK_IN),$(PNR_STAMP))

$(TOP_STAMPS)/route.sha256: $(TOP_DIR)/clock/clock.odb FORCE
	$(call stamp,$(TOP_ROUTE_IN),$(PNR_STAMP))

$(TOP_STAMPS)/eco.sha256: $(TOP_DIR)/route/route.odb FORCE
	$(call stamp,$(TOP_ECO_IN) $(ECO_FILE),$(PNR_STAMP))

$(TOP_STAMPS)/final.sha256: $(TOP_DIR)/eco/eco.odb FORCE
	$(call stamp,$(TOP_FINAL_IN),$(PNR_STAMP))

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(call run_stage,$(TOP_ENV),flow/prx_top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

$(TOP_DIR)/floorplan/pdn.odb: $(TOP_STAMPS)/pdn.sha256
	$(call run_stage,$(TOP_ENV),flow/prx_top/pdn.tcl,$(TOP_DIR)/logs/pdn.log)

$(TOP_DIR)/place/place.odb: $(TOP_STAMPS)/place.sha256
	$(call run_stage,$(TOP_ENV),flow/prx_top/place.tcl,$(TOP_DIR)/logs/place.log)

$(TOP_DIR)/clock/clock.odb: $(TOP_STAMPS)/clock.sha256
	$(call run_stage,$(TOP_ENV),flow/prx_top/clock.tcl,$(TOP_DIR)/logs/clock.log)

$(TOP_DIR)/route/route.odb: $(TOP_STAMPS)/route.sha256
	$(call run_stage,$(TOP_ENV),flow/prx_top/route.tcl,$(TOP_DIR)/logs/route.log)

$(TOP_DIR)/eco/eco.odb: $(TOP_STAMPS)/eco.sha256
	$(call run_stage,$(TOP_ENV) ECO_FILE=$(ECO_FILE),flow/prx_top/eco.tcl,$(TOP_DIR)/logs/eco.log)

$(TOP_DIR)/final/prx_top.odb: $(TOP_STAMPS)/final.sha256
	$(call run_stage,$(TOP_ENV),flow/prx_top/final.tcl,$(TOP_DIR)/logs/final.log)

$(TOP_DIR)/place/place.def: $(TOP_DIR)/place/place.odb
$(TOP_DIR)/final/prx_top.def $(TOP_DIR)/final/prx_top.v: $(TOP_DIR)/final/prx_top.odb

$(TOP_STAMPS)/timing_%.sha256: $(TOP_DIR)/final/prx_top.odb FORCE
	$(call stamp,$< flow/common/final_timing.tcl flow/common/timing.tcl $(FLOW_SETUP) flow/prx_top/setup.tcl \
	  constraints/prx_top_$(call mode_of,$*).sdc $(TOP_SDCS) $(TOP_PART_VIEWS),$(PNR_STAMP))

$(TOP_DIR)/final/timing_%.rpt: $(TOP_STAMPS)/timing_%.sha256
	@rm -f $@
	$(call run_stage,$(TOP_ENV) LEVEL=prx_top MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*), \
	  flow/common/final_timing.tcl,$(TOP_DIR)/logs/timing_$*.log)

# GDS with the partitions' own GDS merged in, and picture
TOP_GDS_IN = $(TOP_DIR)/final/prx_top.def flow/common/gds.py $(TOP_PART_GDS) \
             $(TOP_PART_VIEWS_DIR)/prx_part.lef

$(TOP_STAMPS)/gds.sha256: $(TOP_DIR)/final/prx_top.odb $(TOP_PART_GDS) FORCE
	$(call stamp,$(TOP_GDS_IN),$(TOP_MACROS))

$(TOP_DIR)/final/prx_top.gds: $(TOP_STAMPS)/gds.sha256
	$(call gds,$(TOP_DIR)/final/prx_top.def,prx_top, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/lef/%.lef) $(TOP_PART_VIEWS_DIR)/prx_part.lef, \
	  $(TOP_MACROS:%=$(SRAM_DIR)/gds/%.gds) $(TOP_PART_GDS),$@)

$(TOP_STAMPS)/picture.sha256: $(TOP_DIR)/final/prx_top.odb FORCE
	$(call stamp,$(TOP_DIR)/final/prx_top.def flow/common/picture.tcl $(TOP_PART_VIEWS_DIR)/prx_part.lef,$(OPENROAD))

$(TOP_DIR)/final/prx_top.png: $(TOP_STAMPS)/picture.sha256
	$(call picture,prx_top,$(TOP_DIR)/final/prx_top.def,$@,$(TOP_PART_VIEWS_DIR))

$(TOP_DIR)/place/prx_top.png: $(TOP_DIR)/place/place.def flow/common/picture.tcl
	$(call picture,prx_top,$<,$@,$(TOP_PART_VIEWS_DIR))

$(TOP_DIR)/place/check_floorplan.rpt: $(TOP_DIR)/place/place.def scripts/check_floorplan.tcl
	$(call check,prx_top,$<,$@)

place-top: $(TOP_DIR)/place/place.odb $(TOP_DIR)/place/prx_top.png \
           $(TOP_DIR)/place/check_floorplan.rpt

route-top: $(TOP_DIR)/final/prx_top.gds $(TOP_DIR)/final/prx_top.png \
           $(TIMING_RUNS:%=$(TOP_DIR)/final/timing_%.rpt)

# Hand-off views of the top, a session for each mode and corner
TOP_VIEWS_DIR = $(TOP_DIR)/views
TOP_VIEWS_IN  = $(TOP_DIR)/final/prx_top.odb flow/prx_top/views.tcl $(TOP_SDCS) $(TOP_PART_VIEWS) \
                   $(FLOW_SETUP) flow/prx_top/setup.tcl

$(TOP_STAMPS)/views_%.sha256: $(TOP_DIR)/final/prx_top.odb FORCE
	$(call stamp,$(TOP_VIEWS_IN),$(PNR_STAMP))

$(TOP_VIEWS_DIR)/prx_top_%.lib: $(TOP_STAMPS)/views_func_a_%.sha256
	$(call run_stage,$(TOP_ENV) MODE=func_a CORNER=$*,flow/prx_top/views.tcl,$(TOP_DIR)/logs/views_func_a_$*.log)

# Hand-off models of every grade, mode and corner
$(TOP_VIEWS_DIR)/grades/prx_top_%.lib: $(TOP_STAMPS)/views_%.sha256
	$(call run_stage,$(TOP_ENV) GRADE=$(call grade_of,$*) MODE=$(call mode_of,$(call graded_run,$*)) \
	  CORNER=$(call corner_of,$*) VIEW_NAME=prx_top_$* VIEW_DIR=$(TOP_VIEWS_DIR)/grades, \
	  flow/prx_top/views.tcl,$(TOP_DIR)/logs/views_$*.log)

$(TOP_VIEWS_DIR)/prx_top.lef: $(TOP_VIEWS_DIR)/prx_top_slow.lib

TOP_VIEWS        := $(VIEW_CORNERS:%=$(TOP_VIEWS_DIR)/prx_top_%.lib) $(TOP_VIEWS_DIR)/prx_top.lef
TOP_GRADED_VIEWS := $(GRADED_RUNS:%=$(TOP_VIEWS_DIR)/grades/prx_top_%.lib)

views-top: $(TOP_VIEWS) $(TOP_GRADED_VIEWS)

layout: route-part views-part route-top views-top

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
ci-flow: place-part place-top
	tests/cases/macro_moved/run.sh
	tests/cases/afe_reach/run.sh
