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
CHECK_GRADES   ?= a133 a147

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

# Each check runs at every grade of CHECK_GRADES, on the same layout and
# parasitics, with the grade's mode SDC. The 133.12 MHz grade's files carry
# no suffix and every other grade's carry its name, as mode_sdc in
# flow/common/procs.tcl. Sign-off of a grade other than a133 has its own
# run folder with the grade's name added.
grade_suffix = $(if $(filter a133,$(1)),,_$(1))
# $(call grade_sdc,level,mode,grade)
grade_sdc    = constraints/$(1)_$(2)$(call grade_suffix,$(3)).sdc
# $(call grade_signoff,run folder,grade)
grade_signoff = $(1)$(call grade_suffix,$(2))

# A session target is named CHECK-GRADE-RUN, check-reset-a147-func_a_slow
# for example
run_grade = $(firstword $(subst -, ,$(1)))
run_name  = $(lastword $(subst -, ,$(1)))
# $(call graded,target prefix,runs)
graded    = $(foreach grade,$(CHECK_GRADES),$(2:%=$(1)-$(grade)-%))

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

# $(call flat_session,script,grade,run,folder)
define flat_session
	@mkdir -p $(4)
	@rm -f $(4)/$(3).status
	@MODE=$(call check_mode,$(3)) CORNER=$(call check_corner,$(3)) GRADE=$(2) \
	  SDC_FILE=$(call grade_sdc,prx_top,$(call check_mode,$(3)),$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  TOP_SPEF=$(call level_spef,prx_top,$(call check_corner,$(3))) \
	  PART_SPEF=$(call level_spef,prx_part,$(call check_corner,$(3))) \
	  REPORT=$(4)/$(3).rpt $(CHECK_STA) $(1) > $(4)/$(3).log 2>&1 \
	  && echo 0 > $(4)/$(3).status || echo $$? > $(4)/$(3).status
	@grep -E '^(PASS|FAIL)' $(4)/$(3).log | sed -E 's/^(PASS|FAIL) /\1 $(2) /' || tail -3 $(4)/$(3).log
endef

# $(call summary,name,folder in a grade's,runs), where every grade is
# summed up before a failure stops the target
define summary
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  passed=0; failed=0; \
	  for run in $(3); do \
	    if [ "$$(cat $(CHECK_DIR)/$$grade/$(2)/$$run.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$(1) $$grade $$run failed, see $(CHECK_DIR)/$$grade/$(2)/$$run.log"; fi; \
	  done; \
	  echo "$(1) $$grade: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ] || status=1; \
	done; \
	exit $$status
endef

check-flat-timing-%: $(OWN_SPEFS)
	$(call flat_session,scripts/flat_timing.tcl,$(call run_grade,$*),$(call run_name,$*),$(CHECK_DIR)/$(call run_grade,$*)/flat_timing)

check-clock-tree-%: $(OWN_SPEFS)
	$(call flat_session,scripts/clock_tree_check.tcl,$(call run_grade,$*),$(call run_name,$*),$(CHECK_DIR)/$(call run_grade,$*)/clock_tree)

check-flat-timing: $(call graded,check-flat-timing,$(CHECK_RUNS))
	$(call summary,flat timing,flat_timing,$(CHECK_RUNS))

# Insertion delay and skew count from the clock edge at its source, so the
# period moves no figure of this check. It still reads each grade's SDC,
# whose other constraints could, and runs at every grade.
check-clock-tree: $(call graded,check-clock-tree,$(CHECK_RUNS))
	$(call summary,clock tree,clock_tree,$(CHECK_RUNS))

.PHONY: check-clock-slew

check-clock-slew-%: $(OWN_SPEFS)
	$(call flat_session,scripts/clock_slew_check.tcl,$(call run_grade,$*),$(call run_name,$*),$(CHECK_DIR)/$(call run_grade,$*)/clock_slew)

# Slews and their limit are the same at every grade, and are checked at
# each for the same reason as the clock tree
check-clock-slew: $(call graded,check-clock-slew,$(CHECK_RUNS))
	$(call summary,clock slew,clock_slew,$(CHECK_RUNS))

# scan_shift holds core_rst_n at 1, so no reset path is left to time there
CHECK_RESET_RUNS := $(foreach mode,$(filter func_a func_b,$(CHECK_MODES)),$(CHECK_CORNERS:%=$(mode)_%))

check-reset-%: $(OWN_SPEFS)
	$(call flat_session,scripts/reset_check.tcl,$(call run_grade,$*),$(call run_name,$*),$(CHECK_DIR)/$(call run_grade,$*)/reset)

# The assertion delay is an arrival from the port's edge, which no period
# moves, while the SDC's bound on the reset port is one clk_a period
check-reset: $(call graded,check-reset,$(CHECK_RESET_RUNS))
	$(call summary,reset,reset,$(CHECK_RESET_RUNS))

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
# tables are set side by side. The top is signed off on the func_a views
# of the layout's grade at every grade, so those are read in every mode.
BOUNDARY_RUNS  ?= func_a_slow func_a_typ func_a_fast func_b_slow func_b_fast
BOUNDARY_VIEWS ?= $(CHECK_PART_DIR)/views

BOUNDARY_SESSIONS = $(foreach run,$(BOUNDARY_RUNS),hier_$(run) flat_$(run))

.PHONY: boundary-slack

# $(call boundary_session,view,grade,run)
define boundary_session
	@mkdir -p $(CHECK_DIR)/$(2)/boundary
	@rm -f $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).rpt $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).status
	@BOUNDARY_VIEW=$(1) MODE=$(call check_mode,$(3)) CORNER=$(call check_corner,$(3)) GRADE=$(2) \
	  SDC_FILE=$(call grade_sdc,prx_top,$(call check_mode,$(3)),$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  PART_VIEW=$(BOUNDARY_VIEWS)/prx_part_$(call check_corner,$(3)).lib \
	  TOP_SPEF=$(call level_spef,prx_top,$(call check_corner,$(3))) \
	  PART_SPEF=$(call level_spef,prx_part,$(call check_corner,$(3))) \
	  REPORT=$(CHECK_DIR)/$(2)/boundary/$(1)_$(3).rpt $(CHECK_STA) scripts/boundary_slack.tcl \
	  > $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).log 2>&1 \
	  && echo 0 > $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).status || echo $$? > $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).status
	@grep -E '^(PASS|FAIL|boundary_slack:)' $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).log | sed -E 's/^(PASS|FAIL) /\1 $(2) /' \
	  || tail -3 $(CHECK_DIR)/$(2)/boundary/$(1)_$(3).log
endef

boundary-slack-hier-%: $(OWN_SPEFS)
	$(call boundary_session,hier,$(call run_grade,$*),$(call run_name,$*))

boundary-slack-flat-%: $(OWN_SPEFS)
	$(call boundary_session,flat,$(call run_grade,$*),$(call run_name,$*))

# $(call compare_grades,name,folder in a grade's,script,runs) runs a grade's
# comparison even when a session failed, and names what it missed
define compare_grades
	@for grade in $(CHECK_GRADES); do \
	  echo "$(1) $$grade"; \
	  $(CHECK_PYTHON) $(3) --folder $(CHECK_DIR)/$$grade/$(2) --report $(CHECK_DIR)/$$grade/$(2)/compare.rpt $(4) \
	    && echo 0 > $(CHECK_DIR)/$$grade/$(2)/compare.status || echo $$? > $(CHECK_DIR)/$$grade/$(2)/compare.status; \
	done
endef

# $(call compared,name,folder in a grade's) fails on a grade's failed comparison
define compared
	@status=0; \
	for grade in $(CHECK_GRADES); do \
	  [ "$$(cat $(CHECK_DIR)/$$grade/$(2)/compare.status 2>/dev/null)" = 0 ] \
	    || { echo "$(1) $$grade: comparison failed, see $(CHECK_DIR)/$$grade/$(2)/compare.rpt"; status=1; }; \
	done; \
	exit $$status
endef

boundary-slack: $(call graded,boundary-slack-hier,$(BOUNDARY_RUNS)) $(call graded,boundary-slack-flat,$(BOUNDARY_RUNS))
	$(call compare_grades,boundary slack,boundary,scripts/boundary_compare.py,$(BOUNDARY_RUNS))
	$(call summary,boundary slack,boundary,$(BOUNDARY_SESSIONS))
	$(call compared,boundary slack,boundary)

# -----------------------------------------------------------------------------
# Block model at the ports
# -----------------------------------------------------------------------------
# The block's Liberty model of each run is timed in a one-instance wrapper
# and set against flat timing of the same mode and corner. Both read the
# hand-off parasitics that the model was written from, so that the figure
# is the model's own error and not that of another extraction. Each grade
# has models of its own, written from its mode SDC.
PORT_MODEL_RUNS  ?= func_a_slow func_a_fast func_b_slow func_b_fast
PORT_MODEL_VIEWS ?= $(CHECK_TOP_DIR)/views/grades

PORT_MODEL_SESSIONS = $(foreach run,$(PORT_MODEL_RUNS),model_$(run) flat_$(run))

.PHONY: check-port-model

# $(call port_model_session,view,grade,run)
define port_model_session
	@mkdir -p $(CHECK_DIR)/$(2)/port_model
	@rm -f $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).rpt $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).status
	@PORT_VIEW=$(1) MODE=$(call check_mode,$(3)) CORNER=$(call check_corner,$(3)) GRADE=$(2) \
	  SDC_FILE=$(call grade_sdc,prx_top,$(call check_mode,$(3)),$(2)) \
	  MODEL=$(PORT_MODEL_VIEWS)/prx_top_$(2)_$(3).lib \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  TOP_SPEF=$(CHECK_TOP_FINAL)_$(call check_corner,$(3)).spef \
	  PART_SPEF=$(CHECK_PART_FINAL)_$(call check_corner,$(3)).spef \
	  REPORT=$(CHECK_DIR)/$(2)/port_model/$(1)_$(3).rpt $(CHECK_STA) scripts/port_model.tcl \
	  > $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).log 2>&1 \
	  && echo 0 > $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).status || echo $$? > $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).status
	@grep -E '^(PASS|FAIL|port_model:)' $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).log | sed -E 's/^(PASS|FAIL) /\1 $(2) /' \
	  || tail -3 $(CHECK_DIR)/$(2)/port_model/$(1)_$(3).log
endef

port-model-model-%:
	$(call port_model_session,model,$(call run_grade,$*),$(call run_name,$*))

port-model-flat-%:
	$(call port_model_session,flat,$(call run_grade,$*),$(call run_name,$*))

check-port-model: $(call graded,port-model-model,$(PORT_MODEL_RUNS)) $(call graded,port-model-flat,$(PORT_MODEL_RUNS))
	$(call compare_grades,port model,port_model,scripts/port_model_compare.py,$(PORT_MODEL_RUNS))
	$(call summary,port model,port_model,$(PORT_MODEL_SESSIONS))
	$(call compared,port model,port_model)

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# Excerpts of the worst paths of each level and flat, for the run records:
# setup at slow, functional and scan data apart, and hold at fast in every
# mode. A report, not a check, but a session that cannot run or finds no
# path of a class fails the target.
WORST_LEVELS     ?= prx_part prx_top flat
WORST_SETUP_RUNS ?= func_a_slow func_b_slow
WORST_HOLD_RUNS  ?= func_a_fast func_b_fast scan_shift_fast
WORST_VIEWS      ?= $(CHECK_PART_DIR)/views

WORST_RUNS     = $(WORST_SETUP_RUNS) $(WORST_HOLD_RUNS)
WORST_SESSIONS = $(foreach level,$(WORST_LEVELS),$(WORST_RUNS:%=$(level)_%))

.PHONY: worst-paths

# $(call worst_session,level,grade,run)
define worst_session
	@mkdir -p $(CHECK_DIR)/$(2)/worst_paths
	@rm -f $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).rpt $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).status
	@LEVEL=$(1) MODE=$(call check_mode,$(3)) CORNER=$(call check_corner,$(3)) GRADE=$(2) \
	  SDC_FILE=$(call grade_sdc,$(if $(filter prx_part,$(1)),prx_part,prx_top),$(call check_mode,$(3)),$(2)) \
	  TOP_NETLIST=$(CHECK_TOP_FINAL).v PART_NETLIST=$(CHECK_PART_FINAL).v \
	  PART_VIEW=$(WORST_VIEWS)/prx_part_$(call check_corner,$(3)).lib \
	  TOP_SPEF=$(call level_spef,prx_top,$(call check_corner,$(3))) \
	  PART_SPEF=$(call level_spef,prx_part,$(call check_corner,$(3))) \
	  REPORT=$(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).rpt $(CHECK_STA) scripts/worst_paths.tcl \
	  > $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).log 2>&1 \
	  && echo 0 > $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).status || echo $$? > $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).status
	@grep -E '^(PASS|FAIL|worst_paths:)' $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).log | sed -E 's/^(PASS|FAIL) /\1 $(2) /' \
	  || tail -3 $(CHECK_DIR)/$(2)/worst_paths/$(1)_$(3).log
endef

# The level comes first in the stem, worst-paths-a147-prx_part-func_a_slow
worst-paths-%: $(OWN_SPEFS)
	$(call worst_session,$(word 2,$(subst -, ,$*)),$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

# Each level's summary is written even when a session failed, and names it
worst-paths: $(foreach level,$(WORST_LEVELS),$(call graded,worst-paths,$(WORST_RUNS:%=$(level)-%)))
	@for grade in $(CHECK_GRADES); do \
	  folder=$(CHECK_DIR)/$$grade/worst_paths; \
	  for level in $(WORST_LEVELS); do \
	    LEVEL=$$level SUMMARY=$$folder/$$level.txt \
	    SESSION_REPORTS="$(foreach run,$(WORST_RUNS),$$folder/$${level}_$(run).rpt)" \
	    $(CHECK_STA) scripts/worst_paths.tcl > $$folder/$$level.log 2>&1 \
	    && echo 0 > $$folder/$$level.status || echo $$? > $$folder/$$level.status; \
	    grep -E '^(FAIL|worst_paths:)' $$folder/$$level.log || tail -3 $$folder/$$level.log; \
	  done; \
	done
	$(call summary,worst paths,worst_paths,$(WORST_SESSIONS) $(WORST_LEVELS))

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
