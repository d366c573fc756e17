# ----------------------------------------------------------------------
# check_floorplan.mk    Floorplan and scan checks of the placed levels
# ----------------------------------------------------------------------

# The checks read the placed layout that the flow left in the build
# folder and build nothing, so run the level's place target first. A
# missing input fails the check.

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
FLOORPLAN_CASES = tests/cases/floorplan

# The placed layout by default, or the final one. The chains are stitched
# again by clock leaf behind the tree, and later stages are read against
# that report.
FLOORPLAN_STAGE ?= 4_place

chain_report = $(BUILD)/$(1)/reports/$(if $(filter-out 4_place,$(FLOORPLAN_STAGE)),5_cts.)scan_chains.txt

# Inputs of level $(1), with the LEFs of its macros in $(2)
floorplan_inputs = --level $(1) --settings flow/$(1)/settings.tcl \
    --def $(BUILD)/$(1)/$(FLOORPLAN_STAGE).def --netlist $(BUILD)/$(1)/$(FLOORPLAN_STAGE).v \
    --chains $(call chain_report,$(1)) \
    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(2))

.PHONY: check-floorplan-pf_slice check-floorplan-pf_top check-floorplan-selftest

check-floorplan-pf_slice:
	$(FLOORPLAN_CHECK) $(call floorplan_inputs,pf_slice,$(MACRO_LEFS))

# The top reads the slice and PHY abstracts that its own stages use.
check-floorplan-pf_top:
	$(FLOORPLAN_CHECK) $(call floorplan_inputs,pf_top,$(MACRO_LEFS) $(SLICE_LEF) $(PHY_LEF))

check-floorplan-selftest:
	$(FLOORPLAN_CHECK) --selftest $(FLOORPLAN_CASES)
