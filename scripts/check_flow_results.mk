# ----------------------------------------------------------------------
# check_flow_results.mk    CI gate on each level's flow results
# ----------------------------------------------------------------------

# The gate reads the reports of the last stage that the flow reached and
# builds nothing, so the flow runs first. FLOW_STAGE.LEVEL, when set,
# names the stage to judge instead.

# A negative slack or a router violation passes only under its row in
# signoff/pending, whose reason opens with a figure no better than the one
# measured. The keys are LEVEL_STAGE_setup_MODE and LEVEL_STAGE_hold_MODE,
# with the stage named without its number (pf_slice_route_hold_shift),
# and LEVEL_route_drc.

# The stage's figures must hold illegal_macros, unconnected_supply_pins
# and, once routed, unrouted_nets, each 0.

FLOW_RESULTS_CHECK = python3 scripts/check_flow_results.py
FLOW_RESULTS_CASES = tests/cases/flow_results
FLOW_RESULT_STAGES = 4_place 5_cts 6_global_route 7_route final

flow_results_inputs = --level $(1) --build $(BUILD) --pending signoff/pending \
    --stages $(FLOW_RESULT_STAGES) $(if $(FLOW_STAGE.$(1)),--stage $(FLOW_STAGE.$(1)))

.PHONY: check-flow-pf_slice check-flow-pf_top check-flow-selftest

check-flow-pf_slice:
	$(FLOW_RESULTS_CHECK) $(call flow_results_inputs,pf_slice)

check-flow-pf_top:
	$(FLOW_RESULTS_CHECK) $(call flow_results_inputs,pf_top)

check-flow-selftest:
	$(FLOW_RESULTS_CHECK) --selftest $(FLOW_RESULTS_CASES) --scratch $(BUILD)/check_flow/cases
