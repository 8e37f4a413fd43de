# -----------------------------------------------------------------------------
# apb_reset.mk  First APB transfer after presetn
# -----------------------------------------------------------------------------

# Read from checks.mk, whose inputs and SIM_CMD it takes. The netlist run
# takes the partition's and the top's netlists of the newest layout.

.PHONY: check-apb-reset check-apb-reset-rtl check-apb-reset-netlist check-apb-reset-case

check-apb-reset: check-apb-reset-rtl check-apb-reset-netlist

check-apb-reset-rtl:
	$(SIM_TESTS)/apb_reset/run_apb_reset.sh --name rtl --out $(SIM_CHECKS_DIR)/apb_reset/rtl

check-apb-reset-netlist:
	$(call sim_need,$(SIM_PART_NETLIST),partition netlist)
	$(call sim_need,$(SIM_TOP_NETLIST),top netlist)
	$(SIM_TESTS)/apb_reset/run_apb_reset.sh --name netlist --part-netlist $(SIM_PART_NETLIST) \
	  --top-netlist $(SIM_TOP_NETLIST) --out $(SIM_CHECKS_DIR)/apb_reset/netlist

check-apb-reset-case:
	tests/cases/apb_first_transfer/run.sh
