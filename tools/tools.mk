# ============================================================================
# tools.mk  Tool commands and options for synthesis, layout and proofs
# ============================================================================

TOOL_THREADS ?= 6

# Synthesis
SYNTH        ?= gatesyn
SYNTH_RUN     = $(SYNTH) tools/synth.tcl

# Place and route, run by the ORFS makefile in place of OpenROAD
PNR          ?= laypnr
PNR_EXE       = $(shell command -v $(PNR))
PNR_RUN       = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit
PNR_CTS_TCL   = $(abspath tools/cts_options.tcl)
PNR_TOP_TCL   = $(abspath tools/repair_options.tcl)
PNR_HOLD_TCL  = $(abspath tools/hold_options.tcl)

# Simulation of the project's own checks
SIM          ?= poppy
SIM_RUN       = tools/sim.sh

# Equivalence of the placed slice against its RTL
EQUIV        ?= eqcheck
EQUIV_RUN     = tools/equiv.sh
EQUIV_WALL_S ?= 900
