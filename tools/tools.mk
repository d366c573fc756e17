# ----------------------------------------------------------------------
# tools.mk    Commands of the synthesis, layout and simulation tools
# ----------------------------------------------------------------------

# The Makefile names only these variables, so that a change of tools stays
# in this folder. Each command runs from the root of the checkout.

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(1): the run record of the stage
SYNTHESIZE = gatesyn --run-record $(1) tools/synth.tcl
SYNTH_EFFORT ?= medium

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(1): a stage script in OpenROAD Tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit $(1)

# Scripts sourced at named points of the stages, when present
LAYOUT_HOOKS := tools/hooks

# ----------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------

SIMULATE    = poppy sim
VERILATE    = poppy verilate
EQUIVALENCE = eqcheck --config

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------

# Part of every stage stamp, so that a new tool build redoes the stages.
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | tail -1)
