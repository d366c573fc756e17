# ----------------------------------------------------------------------
# check_views.mk    Hand-off views against the layouts they came from
# ----------------------------------------------------------------------

# Both checks read the copies in the hand-off folder, which make builds
# from the final layouts where they are missing. A missing input fails.

VIEWS_OUT := $(BUILD)/check_views

# ----------------------------------------------------------------------
# Abstract against GDS
# ----------------------------------------------------------------------

ABSTRACT_CHECK := python3 scripts/check_abstract.py
ABSTRACT_CASES := tests/cases/abstract
LAYER_MAP      := $(PLATFORM)/KLayout/asap7.lyt

.PHONY: check-abstract check-abstract-selftest

check-abstract: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).gds)
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(ABSTRACT_CHECK) --cell $$level --lef $(HANDOFF)/$$level/$$level.lef --gds $(HANDOFF)/$$level/$$level.gds \
	    --layer-map $(LAYER_MAP) || failed=1; \
	done; \
	test $$failed -eq 0

check-abstract-selftest:
	$(ABSTRACT_CHECK) --selftest $(ABSTRACT_CASES) --scratch $(VIEWS_OUT)/abstract_cases --layer-map $(LAYER_MAP)

# ----------------------------------------------------------------------
# Liberty against routed timing
# ----------------------------------------------------------------------

# Ports on clk whose arcs are compared, on each interface that leaves
# the level
PORT_INPUTS.pf_slice  := mesh_req_valid bank_cmd_ready d2d_probe_ready
PORT_OUTPUTS.pf_slice := mesh_probe_valid bank_cmd_valid d2d_rsp_out_valid
PORT_INPUTS.pf_top    := mesh0_req_valid mesh3_req_valid bank2_cmd_ready
PORT_OUTPUTS.pf_top   := mesh2_probe_valid bank1_cmd_valid irq_error

TIMING_VIEW_CHECK := python3 scripts/check_timing_view.py
TIMING_VIEW_CASES := tests/cases/timing_view

# The constraints' 5% OCV and 3 fF port load. The arcs may differ by the
# interpolation between the Liberty's indices, which stays under 1 ps.
TIMING_VIEW_LIMITS := --derate 0.95 1.05 --load 3 --tolerance 2

# The figures stand among the level's reports, where the top's sessions
# get the Liberty of the slice and the PHY as its stages do.
port_figures_of = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/reports/$(1)_$(corner).ports)

# One session a corner, on the final layout and the parasitics handed off
define level_port_timing
$(BUILD)/$(1)/reports/$(1)_%.ports: $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_%.spef scripts/port_timing.tcl \
  $(call level_constraints,$(1))
	$$(call logged,$$(call stage_env,$(1)) CORNERS=$$(corner_name.$$*) PORT_SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef \
	  PORT_INPUTS="$(PORT_INPUTS.$(1))" PORT_OUTPUTS="$(PORT_OUTPUTS.$(1))" PORT_FIGURES=$$@ \
	  $$(call LAYOUT,scripts/port_timing.tcl),$(BUILD)/$(1)/logs/9_ports_$$*.log)

$(call port_figures_of,$(1)): private THREADS := $(VIEW_THREADS)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_port_timing,$(level))))

timing_view_pairs = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS), \
    --pair $(HANDOFF)/$(level)/$(level)_$(corner).lib $(BUILD)/$(level)/reports/$(level)_$(corner).ports))

.PHONY: check-timing-view check-timing-view-selftest check-views

check-timing-view: $(foreach level,$(HANDOFF_LEVELS),$(call port_figures_of,$(level)) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
	$(TIMING_VIEW_CHECK) $(timing_view_pairs) $(TIMING_VIEW_LIMITS) --report $(VIEWS_OUT)/timing_view.rpt

check-timing-view-selftest:
	$(TIMING_VIEW_CHECK) --selftest $(TIMING_VIEW_CASES) --scratch $(VIEWS_OUT)/timing_cases $(TIMING_VIEW_LIMITS)

check-views: check-abstract check-timing-view
