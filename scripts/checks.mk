# -----------------------------------------------------------------------------
# checks.mk  Flat timing, clock tree, reset and layout checks
# -----------------------------------------------------------------------------

CHECK_DIR      ?= build/checks
CHECK_PART_DIR ?= $(or $(PART_DIR),build/prx_part)
CHECK_TOP_DIR  ?= $(or $(TOP_DIR),build/prx_top)
CHECK_MODES    ?= func_a func_b scan_shift
CHECK_CORNERS  ?= slow typ fast
CHECK_THREADS  ?= $(or $(NUM_THREADS),4)
CHECK_STA      ?= sta -no_splash -threads $(CHECK_THREADS) -exit
CHECK_EXTRACT  ?= openroad -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON   ?= python3

.PHONY: check-flat-timing check-clock-tree check-reset check-layout check-parasitics

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
CHECK_PART_FINAL = $(CHECK_PART_DIR)/final/prx_part
CHECK_TOP_FINAL  = $(CHECK_TOP_DIR)/final/prx_top
CHECK_PART_LEF   = $(CHECK_PART_DIR)/views/prx_part.lef

# Placed before the clock tree, for the starting utilization
CHECK_PART_PLACED ?= $(CHECK_PART_DIR)/place/place.def
CHECK_TOP_PLACED  ?= $(CHECK_TOP_DIR)/place/place.def

CHECK_SRAMS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CHECK_KIT_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CHECK_SRAM_LEF := $(CHECK_SRAMS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef)

# Parasitics are extracted here from each final DEF, as sign-off extracts
# them. CHECK_SPEF=signoff reads the sign-off runs' own instead, whose files
# are named by the full corner.
CHECK_SPEF         ?= own
CHECK_SIGNOFF_PART ?= build/signoff/prx_part
CHECK_SIGNOFF_TOP  ?= build/signoff/prx_top
corner_file = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))

ifeq ($(CHECK_SPEF),signoff)
level_spef = $(if $(filter prx_part,$(1)),$(CHECK_SIGNOFF_PART),$(CHECK_SIGNOFF_TOP))/parasitics/$(call corner_file,$(2)).spef
OWN_SPEFS :=
else
level_spef = $(CHECK_DIR)/parasitics/$(1)_$(2).spef
OWN_SPEFS = $(foreach level,prx_part prx_top,$(CHECK_CORNERS:%=$(CHECK_DIR)/parasitics/$(level)_%.spef))
endif

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
$(CHECK_DIR)/parasitics/prx_part_slow.spef $(CHECK_DIR)/parasitics/prx_part_typ.spef \
$(CHECK_DIR)/parasitics/prx_part_fast.spef &: $(CHECK_PART_FINAL).def scripts/flat_timing.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_OUT=$(@D)/prx_part $(CHECK_EXTRACT) scripts/flat_timing.tcl \
	  > $(@D)/prx_part.log 2>&1 || { tail -5 $(@D)/prx_part.log; exit 1; }

$(CHECK_DIR)/parasitics/prx_top_slow.spef $(CHECK_DIR)/parasitics/prx_top_typ.spef \
$(CHECK_DIR)/parasitics/prx_top_fast.spef &: $(CHECK_TOP_FINAL).def $(CHECK_PART_LEF) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_LEF=$(CHECK_PART_LEF) EXTRACT_OUT=$(@D)/prx_top $(CHECK_EXTRACT) scripts/flat_timing.tcl \
	  > $(@D)/prx_top.log 2>&1 || { tail -5 $(@D)/prx_top.log; exit 1; }

check-parasitics: $(OWN_SPEFS)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# Each mode and corner is a session of its own, which records its exit
# status, so that every session runs before the summary decides
CHECK_RUNS   := $(foreach mode,$(CHECK_MODES),$(CHECK_CORNERS:%=$(mode)_%))
check_corner  = $(lastword $(subst _, ,$(1)))
check_mode    = $(patsubst %_$(call check_corner,$(1)),%,$(1))

# $(call flat_session,script,run,folder)
define flat_session
	@mkdir -p $(3)
	@MODE=$(call check_mode,$(2)) CORNER=$(call check_corner,$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  TOP_SPEF=$(call level_spef,prx_top,$(call check_corner,$(2))) \
	  PART_SPEF=$(call level_spef,prx_part,$(call check_corner,$(2))) \
	  REPORT=$(3)/$(2).rpt $(CHECK_STA) $(1) > $(3)/$(2).log 2>&1 \
	  && echo 0 > $(3)/$(2).status || echo $$? > $(3)/$(2).status
	@grep -E '^(PASS|FAIL)' $(3)/$(2).log || tail -3 $(3)/$(2).log
endef

# $(call summary,name,folder[,runs])
define summary
	@passed=0; failed=0; \
	for run in $(or $(3),$(CHECK_RUNS)); do \
	  if [ "$$(cat $(2)/$$run.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(1) $$run failed, see $(2)/$$run.log"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

check-flat-timing-%: $(OWN_SPEFS)
	$(call flat_session,scripts/flat_timing.tcl,$*,$(CHECK_DIR)/flat_timing)

check-clock-tree-%: $(OWN_SPEFS)
	$(call flat_session,scripts/clock_tree_check.tcl,$*,$(CHECK_DIR)/clock_tree)

check-flat-timing: $(CHECK_RUNS:%=check-flat-timing-%)
	$(call summary,flat timing,$(CHECK_DIR)/flat_timing)

check-clock-tree: $(CHECK_RUNS:%=check-clock-tree-%)
	$(call summary,clock tree,$(CHECK_DIR)/clock_tree)

.PHONY: check-clock-slew

check-clock-slew-%: $(OWN_SPEFS)
	$(call flat_session,scripts/clock_slew_check.tcl,$*,$(CHECK_DIR)/clock_slew)

check-clock-slew: $(CHECK_RUNS:%=check-clock-slew-%)
	$(call summary,clock slew,$(CHECK_DIR)/clock_slew)

# scan_shift holds core_rst_n at 1, so no reset path is left to time there
CHECK_RESET_RUNS := $(foreach mode,$(filter func_a func_b,$(CHECK_MODES)),$(CHECK_CORNERS:%=$(mode)_%))

check-reset-%: $(OWN_SPEFS)
	$(call flat_session,scripts/reset_check.tcl,$*,$(CHECK_DIR)/reset)

check-reset: $(CHECK_RESET_RUNS:%=check-reset-%)
	$(call summary,reset,$(CHECK_DIR)/reset,$(CHECK_RESET_RUNS))

# -----------------------------------------------------------------------------
# Layout figures
# -----------------------------------------------------------------------------
CHECK_LEFS = $(CHECK_KIT_LEF) $(CHECK_SRAM_LEF)

check-layout:
	@mkdir -p $(CHECK_DIR)/layout
	@status=0; \
	$(CHECK_PYTHON) scripts/layout_figures.py --level prx_part --placed $(CHECK_PART_PLACED) \
	  --final $(CHECK_PART_FINAL).def --gds $(CHECK_PART_FINAL).gds $(CHECK_LEFS:%=--lef %) \
	  --report $(CHECK_DIR)/layout/prx_part.rpt || status=1; \
	$(CHECK_PYTHON) scripts/layout_figures.py --level prx_top --placed $(CHECK_TOP_PLACED) \
	  --final $(CHECK_TOP_FINAL).def --gds $(CHECK_TOP_FINAL).gds $(CHECK_LEFS:%=--lef %) --lef $(CHECK_PART_LEF) \
	  --report $(CHECK_DIR)/layout/prx_top.rpt || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# AFE pin order
# -----------------------------------------------------------------------------
# Written from the final layout, where the pins are as built, and compared
# with the committed runs/afe_pin_order.csv by sign-off
.PHONY: pin-order

$(CHECK_TOP_DIR)/final/afe_pin_order.csv: $(CHECK_TOP_FINAL).def scripts/afe_pin_order.py
	$(CHECK_PYTHON) scripts/afe_pin_order.py --def $< --out $@

pin-order: $(CHECK_TOP_DIR)/final/afe_pin_order.csv
layout: pin-order

# -----------------------------------------------------------------------------
# Boundary slack
# -----------------------------------------------------------------------------
# Each run is timed on the partition's timing views and flat, and the two
# tables are set side by side. The top is signed off on the func_a views,
# so those are read in every mode.
BOUNDARY_DIR   ?= $(CHECK_DIR)/boundary
BOUNDARY_RUNS  ?= func_a_slow func_a_typ func_a_fast func_b_slow func_b_fast
BOUNDARY_VIEWS ?= $(CHECK_PART_DIR)/views

BOUNDARY_SESSIONS = $(foreach run,$(BOUNDARY_RUNS),hier_$(run) flat_$(run))

.PHONY: boundary-slack

# $(call boundary_session,view,run)
define boundary_session
	@mkdir -p $(BOUNDARY_DIR)
	@rm -f $(BOUNDARY_DIR)/$(1)_$(2).rpt
	@BOUNDARY_VIEW=$(1) MODE=$(call check_mode,$(2)) CORNER=$(call check_corner,$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  PART_VIEW=$(BOUNDARY_VIEWS)/prx_part_$(call check_corner,$(2)).lib \
	  TOP_SPEF=$(call level_spef,prx_top,$(call check_corner,$(2))) \
	  PART_SPEF=$(call level_spef,prx_part,$(call check_corner,$(2))) \
	  REPORT=$(BOUNDARY_DIR)/$(1)_$(2).rpt $(CHECK_STA) scripts/boundary_slack.tcl \
	  > $(BOUNDARY_DIR)/$(1)_$(2).log 2>&1 \
	  && echo 0 > $(BOUNDARY_DIR)/$(1)_$(2).status || echo $$? > $(BOUNDARY_DIR)/$(1)_$(2).status
	@grep -E '^(PASS|FAIL|boundary_slack:)' $(BOUNDARY_DIR)/$(1)_$(2).log || tail -3 $(BOUNDARY_DIR)/$(1)_$(2).log
endef

boundary-slack-hier-%: $(OWN_SPEFS)
	$(call boundary_session,hier,$*)

boundary-slack-flat-%: $(OWN_SPEFS)
	$(call boundary_session,flat,$*)

# The comparison runs even when a session failed, and names what it missed
boundary-slack: $(BOUNDARY_RUNS:%=boundary-slack-hier-%) $(BOUNDARY_RUNS:%=boundary-slack-flat-%)
	@$(CHECK_PYTHON) scripts/boundary_compare.py --folder $(BOUNDARY_DIR) \
	  --report $(BOUNDARY_DIR)/compare.rpt $(BOUNDARY_RUNS) \
	  && echo 0 > $(BOUNDARY_DIR)/compare.status || echo $$? > $(BOUNDARY_DIR)/compare.status
	$(call summary,boundary slack,$(BOUNDARY_DIR),$(BOUNDARY_SESSIONS))
	@[ "$$(cat $(BOUNDARY_DIR)/compare.status)" = 0 ] \
	  || { echo "boundary slack: comparison failed, see $(BOUNDARY_DIR)/compare.rpt"; exit 1; }

# -----------------------------------------------------------------------------
# Block model at the ports
# -----------------------------------------------------------------------------
# The block's Liberty model of each run is timed in a one-instance wrapper
# and set against flat timing of the same mode and corner. Both read the
# hand-off parasitics that the model was written from, so that the figure
# is the model's own error and not that of another extraction.
PORT_MODEL_DIR   ?= $(CHECK_DIR)/port_model
PORT_MODEL_RUNS  ?= func_a_slow func_a_fast func_b_slow func_b_fast
PORT_MODEL_VIEWS ?= $(CHECK_TOP_DIR)/views

PORT_MODEL_SESSIONS = $(foreach run,$(PORT_MODEL_RUNS),model_$(run) flat_$(run))
port_model_file = $(PORT_MODEL_VIEWS)/$(if $(filter func_a,$(call check_mode,$(1))),,modes/)prx_top_$(if $(filter func_a,$(call check_mode,$(1))),,$(call check_mode,$(1))_)$(call check_corner,$(1)).lib

.PHONY: check-port-model

# $(call port_model_session,view,run)
define port_model_session
	@mkdir -p $(PORT_MODEL_DIR)
	@rm -f $(PORT_MODEL_DIR)/$(1)_$(2).rpt
	@PORT_VIEW=$(1) MODE=$(call check_mode,$(2)) CORNER=$(call check_corner,$(2)) \
	  MODEL=$(call port_model_file,$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  TOP_SPEF=$(CHECK_TOP_FINAL)_$(call check_corner,$(2)).spef \
	  PART_SPEF=$(CHECK_PART_FINAL)_$(call check_corner,$(2)).spef \
	  REPORT=$(PORT_MODEL_DIR)/$(1)_$(2).rpt $(CHECK_STA) scripts/port_model.tcl \
	  > $(PORT_MODEL_DIR)/$(1)_$(2).log 2>&1 \
	  && echo 0 > $(PORT_MODEL_DIR)/$(1)_$(2).status || echo $$? > $(PORT_MODEL_DIR)/$(1)_$(2).status
	@grep -E '^(PASS|FAIL|port_model:)' $(PORT_MODEL_DIR)/$(1)_$(2).log || tail -3 $(PORT_MODEL_DIR)/$(1)_$(2).log
endef

port-model-model-%:
	$(call port_model_session,model,$*)

port-model-flat-%:
	$(call port_model_session,flat,$*)

# The comparison runs even when a session failed, and names what it missed
check-port-model: $(PORT_MODEL_RUNS:%=port-model-model-%) $(PORT_MODEL_RUNS:%=port-model-flat-%)
	@$(CHECK_PYTHON) scripts/port_model_compare.py --folder $(PORT_MODEL_DIR) \
	  --report $(PORT_MODEL_DIR)/compare.rpt $(PORT_MODEL_RUNS) \
	  && echo 0 > $(PORT_MODEL_DIR)/compare.status || echo $$? > $(PORT_MODEL_DIR)/compare.status
	$(call summary,port model,$(PORT_MODEL_DIR),$(PORT_MODEL_SESSIONS))
	@[ "$$(cat $(PORT_MODEL_DIR)/compare.status)" = 0 ] \
	  || { echo "port model: comparison failed, see $(PORT_MODEL_DIR)/compare.rpt"; exit 1; }

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# Excerpts of the worst paths of each level and flat, for the run records:
# setup at slow, functional and scan data apart, and hold at fast in every
# mode. A report, not a check, but a session that cannot run or finds no
# path of a class fails the target.
WORST_DIR        ?= $(CHECK_DIR)/worst_paths
WORST_LEVELS     ?= prx_part prx_top flat
WORST_SETUP_RUNS ?= func_a_slow func_b_slow
WORST_HOLD_RUNS  ?= func_a_fast func_b_fast scan_shift_fast
WORST_VIEWS      ?= $(CHECK_PART_DIR)/views

WORST_RUNS     = $(WORST_SETUP_RUNS) $(WORST_HOLD_RUNS)
WORST_SESSIONS = $(foreach level,$(WORST_LEVELS),$(WORST_RUNS:%=$(level)_%))

.PHONY: worst-paths

# $(call worst_session,level,run)
define worst_session
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/$(1)_$(2).rpt
	@LEVEL=$(1) MODE=$(call check_mode,$(2)) CORNER=$(call check_corner,$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  PART_VIEW=$(WORST_VIEWS)/prx_part_$(call check_corner,$(2)).lib \
	  TOP_SPEF=$(call level_spef,prx_top,$(call check_corner,$(2))) \
	  PART_SPEF=$(call level_spef,prx_part,$(call check_corner,$(2))) \
	  REPORT=$(WORST_DIR)/$(1)_$(2).rpt $(CHECK_STA) scripts/worst_paths.tcl \
	  > $(WORST_DIR)/$(1)_$(2).log 2>&1 \
	  && echo 0 > $(WORST_DIR)/$(1)_$(2).status || echo $$? > $(WORST_DIR)/$(1)_$(2).status
	@grep -E '^(PASS|FAIL|worst_paths:)' $(WORST_DIR)/$(1)_$(2).log || tail -3 $(WORST_DIR)/$(1)_$(2).log
endef

worst-paths-%: $(OWN_SPEFS)
	$(call worst_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

# Each level's summary is written even when a session failed, and names it
worst-paths: $(foreach level,$(WORST_LEVELS),$(WORST_RUNS:%=worst-paths-$(level)-%))
	@for level in $(WORST_LEVELS); do \
	  LEVEL=$$level SUMMARY=$(WORST_DIR)/$$level.txt \
	  SESSION_REPORTS="$(foreach run,$(WORST_RUNS),$(WORST_DIR)/$${level}_$(run).rpt)" \
	  $(CHECK_STA) scripts/worst_paths.tcl > $(WORST_DIR)/$$level.log 2>&1 \
	  && echo 0 > $(WORST_DIR)/$$level.status || echo $$? > $(WORST_DIR)/$$level.status; \
	  grep -E '^(FAIL|worst_paths:)' $(WORST_DIR)/$$level.log || tail -3 $(WORST_DIR)/$$level.log; \
	done
	$(call summary,worst paths,$(WORST_DIR),$(WORST_SESSIONS) $(WORST_LEVELS))

# -----------------------------------------------------------------------------
# Cell census and power groups
# -----------------------------------------------------------------------------
# Reports, not checks: the placed cells of each level by kind, with the hold
# cells by the endpoints that needed them, and sign-off's workload power by
# group, register bank and SRAM port. Each fails only on an input that it
# cannot read or a cell that it cannot classify.
CENSUS_DIR ?= $(CHECK_DIR)/census
POWER_DIR  ?= $(CHECK_DIR)/power_groups

.PHONY: census census-prx_part census-prx_top power-groups power-groups-prx_part power-groups-prx_top

# $(call census_level,level,folder,extra LEFs)
define census_level
	@mkdir -p $(CENSUS_DIR)
	@$(CHECK_PYTHON) scripts/cell_census.py --level $(1) --level-dir $(2) --stages \
	  $(CHECK_LEFS:%=--lef %) $(3:%=--lef %) --report $(CENSUS_DIR)/$(1).txt --tsv $(CENSUS_DIR)/$(1).tsv
endef

census-prx_part:
	$(call census_level,prx_part,$(CHECK_PART_DIR))

census-prx_top:
	$(call census_level,prx_top,$(CHECK_TOP_DIR),$(CHECK_PART_LEF))

census: census-prx_part census-prx_top

power-groups-prx_part:
	@mkdir -p $(POWER_DIR)
	@$(CHECK_PYTHON) scripts/power_groups.py --level prx_part --signoff $(CHECK_SIGNOFF_PART) \
	  --report $(POWER_DIR)/prx_part.txt --tsv $(POWER_DIR)/prx_part.tsv

power-groups-prx_top:
	@mkdir -p $(POWER_DIR)
	@$(CHECK_PYTHON) scripts/power_groups.py --level prx_top --signoff $(CHECK_SIGNOFF_TOP) \
	  --partition $(CHECK_SIGNOFF_PART) --report $(POWER_DIR)/prx_top.txt --tsv $(POWER_DIR)/prx_top.tsv

power-groups: power-groups-prx_part power-groups-prx_top
