# -----------------------------------------------------------------------------
# apb_reset.mk  First APB transfer after presetn
# -----------------------------------------------------------------------------

# Read from checks.mk, whose inputs, SDF rules and SIM_CMD it takes. The
# netlist runs take the partition's and the top's netlists of the newest
# layout, and the delayed runs its SDF of each corner in APB_RESET_CORNERS.
# pclk and its paths are the same at every grade, so one run serves them all.

APB_RESET_CORNERS ?= slow fast

.PHONY: check-apb-reset check-apb-reset-rtl check-apb-reset-netlist check-apb-reset-case \
        check-apb-reset-slow check-apb-reset-typ check-apb-reset-fast

check-apb-reset: check-apb-reset-rtl check-apb-reset-netlist $(APB_RESET_CORNERS:%=check-apb-reset-%)

check-apb-reset-rtl:
	$(SIM_TESTS)/apb_reset/run_apb_reset.sh --name rtl --out $(SIM_CHECKS_DIR)/apb_reset/rtl

check-apb-reset-netlist:
	$(call sim_need,$(SIM_PART_NETLIST),partition netlist)
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	$(SIM_TESTS)/apb_reset/run_apb_reset.sh --name netlist --part-netlist $(SIM_PART_NETLIST) \
	  --top-netlist $(SIM_TOP_NETLIST) --out $(SIM_CHECKS_DIR)/apb_reset/netlist

# $(call apb_reset_delays,corner)
define apb_reset_delays
	$(call sim_need,$(SIM_PART_NETLIST),partition netlist)
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	$(SIM_TESTS)/apb_reset/run_apb_reset.sh --name $(1) --corner $(1) --part-netlist $(SIM_PART_NETLIST) \
	  --top-netlist $(SIM_TOP_NETLIST) --part-sdf $(SIM_CHECKS_DIR)/sdf/prx_part_$(1).sdf \
	  --top-sdf $(SIM_CHECKS_DIR)/sdf/prx_top_$(1).sdf --out $(SIM_CHECKS_DIR)/apb_reset/$(1)
endef

check-apb-reset-slow: $(call sim_sdf,slow) ; $(call apb_reset_delays,slow)
check-apb-reset-typ:  $(call sim_sdf,typ)  ; $(call apb_reset_delays,typ)
check-apb-reset-fast: $(call sim_sdf,fast) ; $(call apb_reset_delays,fast)

check-apb-reset-case:
	tests/cases/apb_first_transfer/run.sh
