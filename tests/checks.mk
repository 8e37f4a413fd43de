# -----------------------------------------------------------------------------
# checks.mk  Netlist simulations and the idle power check
# -----------------------------------------------------------------------------

# Read after tools/tools.mk, whose SIM_CMD hook and PNR command it uses.
# Each check runs on what the flow has written last, and its results go to
# SIM_CHECKS_DIR, under a folder of each speed grade in SIM_GRADES. The
# scripts are taken from SIM_TESTS and read the RTL, bench, model and grade
# constraints two folders above it, so a patched copy of the sources brings
# its own.

SIM_CHECKS_DIR  ?= build/sim_checks
SIM_CMD         ?= tools/sim_run.sh
SIM_TESTS       ?= tests
SIM_GRADES      ?= a133 a147
SIM_JOBS        ?= 4
PART_DIR        ?= build/prx_part
TOP_DIR         ?= build/prx_top
SCAN_CORNER     ?= typ
SWITCH_CORNERS  ?= slow typ fast
SWITCH_SEEDS    ?= 1
FOURSTATE_SEEDS ?= 1 2 3
IDLE_LIMIT      ?= 0.15

export SIM_CMD

.PHONY: check-sim check-sim-runs check-scan check-scan-part check-scan-top check-fourstate \
        check-fourstate-rtl check-fourstate-synth check-fourstate-layout check-switch check-switch-rtl \
        check-switch-netlist check-power check-sim-cases

# =============================================================================
# Inputs
# =============================================================================
# The newest layout database of a level, with the netlist saved beside it
sim_layout_db = $(firstword $(wildcard $(1)/final/$(2).odb $(1)/eco/eco.odb $(1)/route/route.odb \
                                       $(1)/clock/clock.odb $(1)/place/place.odb))

SIM_PART_DB          ?= $(call sim_layout_db,$(PART_DIR),prx_part)
SIM_TOP_DB           ?= $(call sim_layout_db,$(TOP_DIR),prx_top)
SIM_PART_NETLIST     ?= $(SIM_PART_DB:.odb=.v)
SIM_TOP_NETLIST      ?= $(SIM_TOP_DB:.odb=.v)
SIM_PART_SCAN_REPORT ?= $(PART_DIR)/place/scan_chains.rpt
SIM_TOP_SCAN_REPORT  ?= $(TOP_DIR)/place/scan_chains.rpt
SIM_PART_VIEW        ?= $(firstword $(wildcard $(PART_DIR)/views/prx_part_typ.lib $(PART_DIR)/place/prx_part_typ.lib))
SIM_SYNTH_PART       ?= build/prx_part/synth/prx_part.v
SIM_SYNTH_TOP        ?= build/prx_top/synth/prx_top.v

sim_need = $(if $(wildcard $(1)),,$(error $(2) not found; run the layout flow first))

# =============================================================================
# Delays and parasitics
# =============================================================================
# Liberty of each corner, standard cells and memories
SIM_KIT         := $(FLOW_HOME)/platforms/ihp-sg13g2
SIM_SRAM        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sim_cells_slow  := slow_1p08V_125C
sim_cells_typ   := typ_1p20V_25C
sim_cells_fast  := fast_1p32V_m40C
sim_memory_slow := slow_1p08V_125C
sim_memory_typ  := typ_1p20V_25C
sim_memory_fast := fast_1p32V_m55C

sim_part_liberty = $(SIM_KIT)/lib/sg13g2_stdcell_$(sim_cells_$(1)).lib \
                   $(SIM_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(sim_memory_$(1)).lib
sim_top_liberty  = $(SIM_KIT)/lib/sg13g2_stdcell_$(sim_cells_$(1)).lib \
                   $(SIM_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(sim_memory_$(1)).lib \
                   $(SIM_SRAM)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$(sim_memory_$(1)).lib \
                   $(subst _typ.lib,_$(1).lib,$(SIM_PART_VIEW))

# A database from before routing has its wires estimated
sim_unrouted = $(if $(filter %/place/place.odb %/clock/clock.odb,$(1)),1,0)

# $(call sim_write_sdf,database,liberty,corner)
# The layout is read as the flow left it, so it is no prerequisite, which
# would start the flow. The file is written again when the content of the
# database, the script, the flow settings it reads or the command changes.
# The wire capacitance of each corner is scaled by the flow's rc_scale.
SIM_SDF_SOURCES := tests/switch/write_sdf.tcl flow/config/common.tcl flow/common/procs.tcl

define sim_write_sdf
	@mkdir -p $(@D)
	$(if $(PNR),,$(error PNR names the router; include tools/tools.mk first))
	@key=$$({ echo '$(3) $(2) $(PNR)'; sha256sum $(1) $(SIM_SDF_SOURCES); } | sha256sum); \
	if [ -f $@ ] && [ "$$key" = "$$(cat $@.sha256 2> /dev/null)" ]; then exit 0; fi; \
	SDF_DB=$(1) SDF_LIBERTY="$(2)" SDF_CORNER=$(3) SDF_FILE=$@ SDF_ESTIMATE=$(call sim_unrouted,$(1)) \
	  NUM_THREADS=$(NUM_THREADS) $(PNR) -exit tests/switch/write_sdf.tcl > $(@:.sdf=.log) 2>&1 \
	  || { tail -20 $(@:.sdf=.log); exit 1; }; \
	echo "$$key" > $@.sha256; \
	grep '^sdf:' $(@:.sdf=.log)
endef

# The SPEF of a corner is written with its SDF. Both serve every grade,
# since no constraint of a grade changes a delay.
$(SIM_CHECKS_DIR)/sdf/prx_part_%.sdf: sim-always
	$(call sim_need,$(SIM_PART_DB),partition layout)
	$(call sim_write_sdf,$(SIM_PART_DB),$(call sim_part_liberty,$*),$*)

$(SIM_CHECKS_DIR)/sdf/prx_top_%.sdf: sim-always
	$(call sim_need,$(SIM_TOP_DB),top layout)
	$(call sim_write_sdf,$(SIM_TOP_DB),$(call sim_top_liberty,$*),$*)

$(SIM_CHECKS_DIR)/sdf/%.spef: $(SIM_CHECKS_DIR)/sdf/%.sdf ;

# Both levels' SDF of a corner
sim_sdf = $(SIM_CHECKS_DIR)/sdf/prx_part_$(1).sdf $(SIM_CHECKS_DIR)/sdf/prx_top_$(1).sdf

.PHONY: sim-always
sim-always:

.PRECIOUS: $(SIM_CHECKS_DIR)/sdf/%.sdf $(SIM_CHECKS_DIR)/sdf/%.spef

# =============================================================================
# Scan shift
# =============================================================================
# The chains shift on scan_clk alone, so one run serves every grade
SCAN_PART_SDF = $(if $(filter none,$(SCAN_CORNER)),,$(SIM_CHECKS_DIR)/sdf/prx_part_$(SCAN_CORNER).sdf)
SCAN_TOP_SDF  = $(if $(filter none,$(SCAN_CORNER)),,$(SIM_CHECKS_DIR)/sdf/prx_top_$(SCAN_CORNER).sdf)

check-scan: check-scan-part check-scan-top

check-scan-part: $(SCAN_PART_SDF)
	$(call sim_need,$(SIM_PART_NETLIST),partition netlist)
	@echo "scan shift on scan_clk, one run for grades $(SIM_GRADES)"
	$(SIM_TESTS)/scan/run_scan.sh --level prx_part --part-netlist $(SIM_PART_NETLIST) \
	  --part-report $(SIM_PART_SCAN_REPORT) $(if $(SCAN_PART_SDF),--part-sdf $(SCAN_PART_SDF)) \
	  --out $(SIM_CHECKS_DIR)/scan/prx_part

check-scan-top: $(SCAN_PART_SDF) $(SCAN_TOP_SDF)
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	@echo "scan shift on scan_clk, one run for grades $(SIM_GRADES)"
	$(SIM_TESTS)/scan/run_scan.sh --level prx_top --part-netlist $(SIM_PART_NETLIST) \
	  --part-report $(SIM_PART_SCAN_REPORT) --top-netlist $(SIM_TOP_NETLIST) --top-report $(SIM_TOP_SCAN_REPORT) \
	  $(if $(SCAN_TOP_SDF),--part-sdf $(SCAN_PART_SDF) --top-sdf $(SCAN_TOP_SDF)) \
	  --out $(SIM_CHECKS_DIR)/scan/prx_top

# =============================================================================
# Four-state power-up
# =============================================================================
check-fourstate: check-fourstate-rtl check-fourstate-synth check-fourstate-layout
check-fourstate-rtl: $(SIM_GRADES:%=check-fourstate-rtl-%)
check-fourstate-synth: $(SIM_GRADES:%=check-fourstate-synth-%)
check-fourstate-layout: $(SIM_GRADES:%=check-fourstate-layout-%)

check-fourstate-rtl-%:
	$(SIM_TESTS)/fourstate/run_fourstate.sh --name rtl --grade $* --seeds "$(FOURSTATE_SEEDS)" \
	  --out $(SIM_CHECKS_DIR)/$*/fourstate/rtl

check-fourstate-synth-%:
	$(call sim_need,$(SIM_SYNTH_TOP),synthesized top)
	$(SIM_TESTS)/fourstate/run_fourstate.sh --name synth --grade $* --seeds "$(FOURSTATE_SEEDS)" \
	  --part-netlist $(SIM_SYNTH_PART) --top-netlist $(SIM_SYNTH_TOP) --out $(SIM_CHECKS_DIR)/$*/fourstate/synth

check-fourstate-layout-%:
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	$(SIM_TESTS)/fourstate/run_fourstate.sh --name layout --grade $* --seeds "$(FOURSTATE_SEEDS)" \
	  --part-netlist $(SIM_PART_NETLIST) --top-netlist $(SIM_TOP_NETLIST) --out $(SIM_CHECKS_DIR)/$*/fourstate/layout

# =============================================================================
# Clock switch
# =============================================================================
check-switch: check-switch-rtl check-switch-netlist
check-switch-rtl: $(SIM_GRADES:%=check-switch-rtl-%)
check-switch-netlist: $(foreach grade,$(SIM_GRADES),$(SWITCH_CORNERS:%=check-switch-%-$(grade)))

check-switch-rtl-%:
	GRADE=$* BUILD_DIR=$(SIM_CHECKS_DIR)/$*/switch/rtl $(SIM_TESTS)/run_switch.sh

# Minimum high and low phase of core_clk_out at each grade and corner in
# ns, the figures stated in the integration notes (section 3.3)
switch_port_phases_a133_slow := 3.89 3.60
switch_port_phases_a133_typ  := 3.83 3.65
switch_port_phases_a133_fast := 3.80 3.68
switch_port_phases_a147_slow := 3.52 3.23
switch_port_phases_a147_typ  := 3.47 3.28
switch_port_phases_a147_fast := 3.43 3.32

switch_port_figures = $(or $(switch_port_phases_$(1)_$(2)),$(error no stated core_clk_out phases for grade $(1) at corner $(2)))

# $(call switch_netlist,corner,grade)
define switch_netlist
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	$(SIM_TESTS)/switch/run_netlist.sh --corner $(1) --grade $(2) --seeds "$(SWITCH_SEEDS)" \
	  --part-netlist $(SIM_PART_NETLIST) --top-netlist $(SIM_TOP_NETLIST) \
	  --part-sdf $(SIM_CHECKS_DIR)/sdf/prx_part_$(1).sdf --top-sdf $(SIM_CHECKS_DIR)/sdf/prx_top_$(1).sdf \
	  --port-phases "$(call switch_port_figures,$(2),$(1))" --out $(SIM_CHECKS_DIR)/$(2)/switch/$(1)
endef

check-switch-slow-%: $(call sim_sdf,slow) ; $(call switch_netlist,slow,$*)
check-switch-typ-%:  $(call sim_sdf,typ)  ; $(call switch_netlist,typ,$*)
check-switch-fast-%: $(call sim_sdf,fast) ; $(call switch_netlist,fast,$*)

# Reset arrival at the flops that trip at a core_rst_n assertion, a report
# for the diagnosis of the judged switch runs of REACH_GRADE
REACH_GRADE ?= a147
reach_sdc    = constraints/prx_top_func_a$(if $(filter a133,$(REACH_GRADE)),,_$(REACH_GRADE)).sdc

switch-reset-reach-%:
	MODE=func_a CORNER=$* RUN_DIR=$(SIM_CHECKS_DIR)/$(REACH_GRADE)/switch/$* SDC_FILE=$(reach_sdc) \
	  TOP_SPEF=$(call level_spef,prx_top,$*) PART_SPEF=$(call level_spef,prx_part,$*) \
	  $(CHECK_STA) tests/switch/reset_reach.tcl > $(SIM_CHECKS_DIR)/$(REACH_GRADE)/switch/$*/reset_reach.log 2>&1 \
	  || { tail -5 $(SIM_CHECKS_DIR)/$(REACH_GRADE)/switch/$*/reset_reach.log; exit 1; }
	@tail -1 $(SIM_CHECKS_DIR)/$(REACH_GRADE)/switch/$*/reset_reach.log

# =============================================================================
# Idle power
# =============================================================================
check-power: $(SIM_GRADES:%=check-power-%)

check-power-%: $(SIM_CHECKS_DIR)/sdf/prx_part_typ.spef $(SIM_CHECKS_DIR)/sdf/prx_top_typ.spef
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	$(SIM_TESTS)/power/run_power.sh --grade $* --part-netlist $(SIM_PART_NETLIST) --top-netlist $(SIM_TOP_NETLIST) \
	  --part-spef $(SIM_CHECKS_DIR)/sdf/prx_part_typ.spef --top-spef $(SIM_CHECKS_DIR)/sdf/prx_top_typ.spef \
	  --limit $(IDLE_LIMIT) --out $(SIM_CHECKS_DIR)/$*/power

# =============================================================================
# Bad inputs
# =============================================================================
SIM_CASES := switch_grade switch_duty switch_port_phase scan_broken fourstate_unknown power_idle_high sync_checks \
             apb_first_transfer lane_rounding

include tests/apb_reset/apb_reset.mk
include tests/lane_rounding/lane_rounding.mk

check-sim-cases: $(SIM_CASES:%=sim-case-%)

sim-case-%:
	SIM_PART_NETLIST=$(SIM_PART_NETLIST) SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) tests/cases/$*/run.sh

# =============================================================================
# Every grade
# =============================================================================
# One grade's runs, as make check-sim-grade-a147
check-sim-grade-%: $(addprefix check-switch-,$(addsuffix -%,$(SWITCH_CORNERS))) check-switch-rtl-% \
                   check-fourstate-rtl-% check-fourstate-synth-% check-fourstate-layout-% check-power-%
	@echo "grade $*: every simulation passed"

# The simulator runs a bench on one core, so the runs go side by side,
# SIM_JOBS at a time with one thread each, and each run's output is printed
# whole when it ends. They are listed longest first.
check-sim:
	@$(MAKE) --no-print-directory -j$(SIM_JOBS) --output-sync=target NUM_THREADS=1 check-sim-runs

check-sim-runs: check-switch-netlist $(filter sim-case-switch_%,$(SIM_CASES:%=sim-case-%)) check-power \
                check-sim-cases check-scan $(APB_RESET_CORNERS:%=check-apb-reset-%) check-apb-reset \
                $(SIM_GRADES:%=check-sim-grade-%)
