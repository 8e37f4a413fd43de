# -----------------------------------------------------------------------------
# layout.mk  Floorplan, grid, placement and views of both levels
# -----------------------------------------------------------------------------

PART_DIR     ?= build/prx_part
TOP_DIR      ?= build/prx_top
PART_NETLIST ?= $(PART_DIR)/synth/prx_part.v
TOP_NETLIST  ?= $(TOP_DIR)/synth/prx_top.v
PART_SDC     ?= constraints/prx_part_func_a.sdc
TOP_SDC      ?= constraints/prx_top_func_a.sdc
PIN_ORDER    ?= runs/afe_pin_order.csv
VIEW_CORNERS ?= slow typ fast
OPENROAD     ?= openroad

.PHONY: place-part place-top ci-flow

# -----------------------------------------------------------------------------
# Shared inputs
# -----------------------------------------------------------------------------
FLOW_SETUP := flow/common/setup.tcl flow/common/procs.tcl flow/common/tracks.tcl \
              flow/config/common.tcl flow/config/scan.tcl

# $(call run_stage,environment,script,log)
define run_stage
	@mkdir -p $(dir $(3))
	$(if $(PNR),,$(error PNR names the router; include tools/tools.mk first))
	$(1) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# $(call picture,level,def,png)
define picture
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$(2) PNG=$(3) VIEWS_DIR=$(PART_DIR)/place \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(3:.png=.log) 2>&1
endef

# $(call check,level,def,report)
define check
	QT_QPA_PLATFORM=offscreen CHECK_LEVEL=$(1) CHECK_DEF=$(2) VIEWS_DIR=$(PART_DIR)/place \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(3) 2>&1 || { grep '^FAIL' $(3); exit 1; }
	@tail -1 $(3)
endef

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
PART_ENV := BUILD_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC)
PART_SETUP := $(FLOW_SETUP) flow/prx_part/setup.tcl flow/config/prx_part_floorplan.tcl \
              flow/config/prx_part_grid.tcl flow/config/prx_part_place.tcl

$(PART_DIR)/floorplan/floorplan.odb: $(PART_NETLIST) $(PART_SDC) $(PART_SETUP) \
    flow/prx_part/floorplan.tcl flow/scan/swap.tcl
	$(call run_stage,$(PART_ENV),flow/prx_part/floorplan.tcl,$(PART_DIR)/logs/floorplan.log)

$(PART_DIR)/floorplan/pdn.odb: $(PART_DIR)/floorplan/floorplan.odb flow/prx_part/pdn.tcl
	$(call run_stage,$(PART_ENV),flow/prx_part/pdn.tcl,$(PART_DIR)/logs/pdn.log)

$(PART_DIR)/place/place.odb: $(PART_DIR)/floorplan/pdn.odb flow/prx_part/place.tcl \
    flow/scan/stitch.tcl flow/common/timing.tcl
	$(call run_stage,$(PART_ENV),flow/prx_part/place.tcl,$(PART_DIR)/logs/place.log)

$(PART_DIR)/place/place.def: $(PART_DIR)/place/place.odb

$(PART_DIR)/place/prx_part_%.lib: $(PART_DIR)/place/place.odb flow/prx_part/abstract.tcl
	$(call run_stage,$(PART_ENV) CORNER=$*,flow/prx_part/abstract.tcl,$(PART_DIR)/logs/abstract_$*.log)

$(PART_DIR)/place/prx_part.lef $(PART_DIR)/place/prx_part_outline.tcl: $(PART_DIR)/place/prx_part_slow.lib

$(PART_DIR)/place/prx_part.png: $(PART_DIR)/place/place.def flow/common/picture.tcl
	$(call picture,prx_part,$<,$@)

$(PART_DIR)/place/check_floorplan.rpt: $(PART_DIR)/place/place.def scripts/check_floorplan.tcl
	$(call check,prx_part,$<,$@)

PART_VIEWS := $(VIEW_CORNERS:%=$(PART_DIR)/place/prx_part_%.lib) \
              $(PART_DIR)/place/prx_part.lef $(PART_DIR)/place/prx_part_outline.tcl

place-part: $(PART_VIEWS) $(PART_DIR)/place/prx_part.png $(PART_DIR)/place/check_floorplan.rpt

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
TOP_ENV := BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(PART_DIR)/place NETLIST=$(TOP_NETLIST) \
           SDC_FILE=$(TOP_SDC) PIN_ORDER=$(PIN_ORDER)
TOP_SETUP := $(FLOW_SETUP) flow/prx_top/setup.tcl flow/config/prx_top_floorplan.tcl \
             flow/config/prx_top_grid.tcl flow/config/prx_top_place.tcl

$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SETUP) $(PART_VIEWS) \
    flow/prx_top/floorplan.tcl flow/scan/swap.tcl
	$(call run_stage,$(TOP_ENV),flow/prx_top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

$(PIN_ORDER): $(TOP_DIR)/floorplan/floorplan.odb

$(TOP_DIR)/floorplan/pdn.odb: $(TOP_DIR)/floorplan/floorplan.odb flow/prx_top/pdn.tcl
	$(call run_stage,$(TOP_ENV),flow/prx_top/pdn.tcl,$(TOP_DIR)/logs/pdn.log)

$(TOP_DIR)/place/place.odb: $(TOP_DIR)/floorplan/pdn.odb flow/prx_top/place.tcl \
    flow/scan/stitch.tcl flow/common/timing.tcl
	$(call run_stage,$(TOP_ENV),flow/prx_top/place.tcl,$(TOP_DIR)/logs/place.log)

$(TOP_DIR)/place/place.def: $(TOP_DIR)/place/place.odb

$(TOP_DIR)/place/prx_top.png: $(TOP_DIR)/place/place.def flow/common/picture.tcl
	$(call picture,prx_top,$<,$@)

$(TOP_DIR)/place/check_floorplan.rpt: $(TOP_DIR)/place/place.def scripts/check_floorplan.tcl
	$(call check,prx_top,$<,$@)

place-top: $(TOP_DIR)/place/place.odb $(PIN_ORDER) $(TOP_DIR)/place/prx_top.png \
           $(TOP_DIR)/place/check_floorplan.rpt

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
ci-flow: place-part place-top
	tests/cases/macro_moved/run.sh
