# ----------------------------------------------------------------------
# check_floorplan.mk    Floorplan and scan checks of the placed levels
# ----------------------------------------------------------------------

# The checks read the placed layout that the flow left in the build
# folder and build nothing, so run the level's place target first. A
# missing input fails the check.

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
FLOORPLAN_CASES = tests/cases/floorplan

# Inputs of level $(1), with the LEFs of its macros in $(2)
floorplan_inputs = --level $(1) --settings flow/$(1)/settings.tcl \
    --def $(BUILD)/$(1)/4_place.def --netlist $(BUILD)/$(1)/4_place.v \
    --chains $(BUILD)/$(1)/reports/scan_chains.txt \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(2))

.PHONY: check-floorplan-pf_slice check-floorplan-pf_top check-floorplan-selftest

check-floorplan-pf_slice:
	$(FLOORPLAN_CHECK) $(call floorplan_inputs,pf_slice,$(MACRO_LEFS))

# The top reads the slice and PHY abstracts that its own stages use.
check-floorplan-pf_top:
	$(FLOORPLAN_CHECK) $(call floorplan_inputs,pf_top,$(MACRO_LEFS) $(SLICE_LEF) $(PHY_LEF))

check-floorplan-selftest:
	$(FLOORPLAN_CHECK) --selftest $(FLOORPLAN_CASES)
