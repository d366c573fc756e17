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

# Options of the routed stages' extraction: laypnr's -for_timing keeps the
# wires it extracts for the timer of the session.
export EXTRACT_OPTIONS := -for_timing

# Static IR drop of the top runs in OpenROAD on a stage's DEF. laypnr's
# analyze_power_grid spreads a macro's current over its supply pin
# shapes, where OpenROAD's, which sign-off runs, draws it at one point of
# each: on the layout of run R25 laypnr read 8.5 mV at the slices' pins
# and OpenROAD 22.0, against sign-off's 22.2 (runs/pf_top_ir.rst).
IR_ANALYSIS = openroad -no_splash -threads $(THREADS) -exit $(1)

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
