# -----------------------------------------------------------------------------
# eco1_bench.mk  Testbench runs on the ECO 1 sources
# -----------------------------------------------------------------------------

# Read after eco/eco1.mk, whose patched copy it runs, and after
# tests/checks.mk, which sets the simulator command SIM_CMD.

ECO1_BENCH_DIR ?= $(ECO1_DIR)/bench
SIM_CMD        ?= tools/sim_run.sh

.PHONY: eco1-bench eco1-bench-verilator eco1-bench-cases

# Every run of the patched runs.txt on the patched RTL, model and bench. A
# run passes only with exit 0, no ERROR line and BENCH PASS.
eco1-bench: $(ECO1_SRC)/applied
	SIM_CMD=$(SIM_CMD) NUM_THREADS=$(NUM_THREADS) eco/eco1_bench.sh --src $(ECO1_SRC) --out $(ECO1_BENCH_DIR)/sim

# The same runs in Verilator, where the sign-off command runs the bench
eco1-bench-verilator: $(ECO1_SRC)/applied
	SIM_CMD= NUM_THREADS=$(NUM_THREADS) eco/eco1_bench.sh --src $(ECO1_SRC) --out $(ECO1_BENCH_DIR)/verilator

# The commands run, which holds the REFUSED steps, must fail on the released
# RTL, and linelock, which holds the delay loads, on mutant 95 of the top
eco1-bench-cases:
	SIM_CMD=$(SIM_CMD) NUM_THREADS=$(NUM_THREADS) tests/cases/eco1_refused/run.sh
	SIM_CMD=$(SIM_CMD) NUM_THREADS=$(NUM_THREADS) tests/cases/eco1_mutant_95/run.sh
