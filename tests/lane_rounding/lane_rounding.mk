# -----------------------------------------------------------------------------
# lane_rounding.mk  ECO 2 rounding test of the lane output
# -----------------------------------------------------------------------------

# Read from checks.mk, whose inputs and SIM_CMD it takes. The netlist run
# takes ROUNDING_NETLIST, the partition netlist of the newest layout unless
# named. The case shows the test failing on release 2.0, on its RTL or on
# the partition netlist named by ROUNDING_RELEASED.

ROUNDING_DIR      ?= $(SIM_CHECKS_DIR)/lane_rounding
ROUNDING_NETLIST  ?= $(SIM_PART_NETLIST)
ROUNDING_RELEASED ?=

.PHONY: check-lane-rounding check-lane-rounding-rtl check-lane-rounding-netlist check-lane-rounding-case

check-lane-rounding: check-lane-rounding-rtl check-lane-rounding-netlist

check-lane-rounding-rtl:
	NUM_THREADS=$(NUM_THREADS) $(SIM_TESTS)/lane_rounding/run_lane_rounding.sh --name rtl \
	  --out $(ROUNDING_DIR)/rtl

check-lane-rounding-netlist:
	$(call sim_need,$(ROUNDING_NETLIST),partition netlist)
	NUM_THREADS=$(NUM_THREADS) $(SIM_TESTS)/lane_rounding/run_lane_rounding.sh --name netlist \
	  --netlist $(ROUNDING_NETLIST) --out $(ROUNDING_DIR)/netlist

check-lane-rounding-case:
	NUM_THREADS=$(NUM_THREADS) ROUNDING_RELEASED=$(ROUNDING_RELEASED) tests/cases/lane_rounding/run.sh
