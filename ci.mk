# ----------------------------------------------------------------------
# ci.mk    Continuous-integration target
# ----------------------------------------------------------------------

CI_OUT  := $(BUILD)/ci
SIGNOFF := signoff run

# Last flow stage that CI runs at each level: through detailed routing and
# the final database once a level has routed, else as far as it goes
CI_STAGE.pf_slice ?= final
CI_STAGE.pf_top   ?= final

.PHONY: ci ci-function ci-layout ci-flow ci-early ci-checks ci-equivalence

# The function checks and the layout run side by side, each on THREADS
# cores of its own.
ci:
	$(MAKE) -j2 ci-function ci-layout
	@echo "ci: every step passed"

ci-layout: ci-flow ci-checks ci-early ci-equivalence

# ----------------------------------------------------------------------
# Function: lock, design, bench, mutants and, since RTL freeze, coverage
# of each level
# ----------------------------------------------------------------------

ci-function:
	$(SIGNOFF) signoff/pf_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/pf_slice.function -j $(THREADS)
	$(SIGNOFF) signoff/pf_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/pf_top.function -j $(THREADS)

# ----------------------------------------------------------------------
# Flow at full size, as far as each level goes
# ----------------------------------------------------------------------

ci-flow:
	$(MAKE) pf_slice.timing pf_slice.$(CI_STAGE.pf_slice) pf_slice.views
	$(MAKE) pf_top.timing pf_top.$(CI_STAGE.pf_top)

# ----------------------------------------------------------------------
# Constraints and taps before routing, in every mode and corner
# ----------------------------------------------------------------------

ci-early: ci-flow
	$(SIGNOFF) signoff/pf_slice.toml --early $(BUILD)/pf_slice/4_place.def --out $(CI_OUT)/pf_slice.early -j $(THREADS)
	$(SIGNOFF) signoff/pf_top.toml --early $(BUILD)/pf_top/4_place.def --out $(CI_OUT)/pf_top.early -j $(THREADS)

# ----------------------------------------------------------------------
# Floorplan, scan, flow results and the netlists' own checks
# ----------------------------------------------------------------------

ci-checks: ci-flow
	$(MAKE) check-floorplan-selftest check-floorplan-pf_slice check-floorplan-pf_top
	$(MAKE) check-flow-pf_slice check-flow-pf_top
	$(MAKE) scan-shift-selftest scan-shift-pf_slice scan-shift-pf_top
	$(MAKE) four-state-selftest four-state-pf_slice four-state-pf_top
	$(MAKE) check-ir-selftest check-abstract-selftest check-timing-view-selftest timing-correlation-selftest \
	  flat-timing-selftest

# ----------------------------------------------------------------------
# Last netlist of the flow against the RTL
# ----------------------------------------------------------------------

ci-equivalence: ci-flow
	$(MAKE) equivalence-pf_slice equivalence-pf_top
