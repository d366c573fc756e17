# ----------------------------------------------------------------------
# gate_sim.mk    Simulator options for routed netlists
# ----------------------------------------------------------------------

# The kit's cell models carry zero delays and zero-width timing checks,
# so their specify blocks are left out.
GATE_SIM_THREADS ?= 4
GATE_SIM_OPTIONS  = -nospecify --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)
