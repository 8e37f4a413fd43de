# -----------------------------------------------------------------------------
# tools.mk  Command lines of synthesis, layout, simulation and equivalence
# -----------------------------------------------------------------------------

# Runs repeat exactly at a fixed thread count, so it is pinned here.
NUM_THREADS ?= 4

SYNTH = gatesyn tools/synth.tcl threads $(NUM_THREADS)
PNR   = laypnr -threads $(NUM_THREADS) -no_init -no_splash
SIM   = poppy sim --threads $(NUM_THREADS)
EQUIV = tools/equiv_job.sh --threads $(NUM_THREADS)

# Options of the router's own that the layout flow's stages take
PNR_HOOKS = tools/pnr_hooks.tcl

# The same, with the options of the metal-only ECO stage
ECO_PNR_HOOKS = tools/eco_hooks.tcl

# Versions, for the stamps of the stages that use each tool
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null)
SIM_VERSION   := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
