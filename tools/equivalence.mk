# ----------------------------------------------------------------------
# equivalence.mk    Equivalence of each level's last netlist with its RTL
# ----------------------------------------------------------------------

# Each level is proved in two steps: the RTL against the synthesized
# netlist, then that netlist against the last one of the layout, register
# by register. The targets build nothing, so the flow runs first.

PROVE_EQUIVALENCE   = python3 tools/eqcheck/prove.py
EQUIVALENCE_THREADS ?= 4

# Stages that write a netlist, in flow order. EQUIVALENCE_NETLIST.LEVEL,
# when set, names the last netlist; else it is that of the last stage run.
EQUIVALENCE_STAGES := 2_floorplan 3_global_place 4_place 5_cts 6_global_route 7_route final

equivalence_inputs = --level $(1) --synthesis $(BUILD)/$(1)/1_synth.v --stamp $(BUILD)/$(1)/1_synth.stamp \
    --liberty $(LIBERTY_SS) --remove-port scan_out --threads $(EQUIVALENCE_THREADS) \
    --stages $(EQUIVALENCE_STAGES) $(if $(EQUIVALENCE_NETLIST.$(1)),--netlist $(EQUIVALENCE_NETLIST.$(1)))

# The top's slices and PHY are black boxes, declared by the slice's RTL
# and the PHY's model.
equivalence_boxes.pf_top = --box-list $(RTL_LIST.pf_slice) --source models/d2d_link_pkg.sv \
    --source models/d2d_phy.sv --blackbox pf_slice --blackbox d2d_phy

.PHONY: equivalence-pf_slice equivalence-pf_top equivalence-selftest-pf_slice equivalence-selftest-pf_top

equivalence-pf_slice equivalence-pf_top: equivalence-%:
	$(PROVE_EQUIVALENCE) $(call equivalence_inputs,$*) --rtl-list $(RTL_LIST.$*) $(equivalence_boxes.$*) \
	  --work $(BUILD)/equivalence/$*

# One gate of the layout netlist is changed, and the proof must fail.
equivalence-selftest-pf_slice equivalence-selftest-pf_top: equivalence-selftest-%:
	$(PROVE_EQUIVALENCE) $(call equivalence_inputs,$*) --rtl-list $(RTL_LIST.$*) $(equivalence_boxes.$*) \
	  --work $(BUILD)/equivalence/$*.selftest --change-gate layout
