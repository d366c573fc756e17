# ----------------------------------------------------------------------
# flat_timing.mk    Flat timing of the top with its four slices
# ----------------------------------------------------------------------

# The runs read the hand-off views of both levels, which the Makefile
# builds from their final layouts where they are missing. FLAT_INPUT, when
# set, points at another folder that holds the views, read as they are.

FLAT_INPUT ?= $(BUILD)
FLAT_OUT   ?= $(BUILD)/flat_timing

FLAT_CORNERS := ss ff
FLAT_MODES   := func shift
FLAT_RUNS    := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner).$(mode)))

FLAT_SCRIPT  := flow/pf_top/flat_timing.tcl
FLAT_SUMMARY := python3 scripts/flat_timing_summary.py
FLAT_CASES   := tests/cases/flat_timing

# The time that the top uses outside each slice group is judged against
# the -max budgets of the slice's own constraints.
FLAT_BUDGETS ?= $(SDC.pf_slice)

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Netlists and parasitics of both levels are their hand-off views. Each
# can be pointed elsewhere on make's command line: FLAT_SLICE_VIEWS for
# another slice, FLAT_TOP_SPEF.CORNER, SLICE_SPEF.COPY for a slice copy,
# FLAT_SDC.MODE for the constraints.
FLAT_SLICE_VIEWS   ?= $(FLAT_INPUT)/pf_slice/views
FLAT_TOP_NETLIST   ?= $(FLAT_INPUT)/pf_top/views/pf_top.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_VIEWS)/pf_slice.v
SLICE_COPIES       := u_slice0 u_slice1 u_slice2 u_slice3

# $(1): corner, $(2): slice copy, or mode for the constraints
flat_top_spef    = $(or $(FLAT_TOP_SPEF.$(1)),$(FLAT_INPUT)/pf_top/views/pf_top_$(1).spef)
flat_slice_spef  = $(or $(SLICE_SPEF.$(2)),$(FLAT_SLICE_VIEWS)/pf_slice_$(1).spef)
flat_slice_spefs = $(foreach copy,$(SLICE_COPIES),$(copy) $(call flat_slice_spef,$(1),$(copy)))
flat_sdc         = $(or $(FLAT_SDC.$(1)),constraints/pf_top.$(1).sdc)

# Cell, SRAM and PHY Liberty; the slice is linked from its netlist.
flat_liberty.ss = $(LIBERTY_SS) $(PHY_LIB_SS)
flat_liberty.ff = $(LIBERTY_FF) $(PHY_LIB_FF)

flat_corner = $(basename $(1))
flat_mode   = $(patsubst .%,%,$(suffix $(1)))

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# One session a corner and mode, named CORNER.MODE (ss.func). The script
# itself stops on a slice parasitics file that is missing.
$(FLAT_OUT)/%.summary: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SCRIPT) \
  $$(call flat_top_spef,$$(call flat_corner,$$*)) \
  $$(wildcard $$(filter-out $(SLICE_COPIES),$$(call flat_slice_spefs,$$(call flat_corner,$$*)))) \
  $$(call flat_sdc,$$(call flat_mode,$$*)) $$(flat_liberty.$$(call flat_corner,$$*))
	$(call logged,FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) \
	  FLAT_PREFIX=$(FLAT_OUT)/$* FLAT_SDC=$(call flat_sdc,$(call flat_mode,$*)) \
	  FLAT_LIBERTY="$(flat_liberty.$(call flat_corner,$*))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(call flat_corner,$*)) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_SLICE_SPEFS="$(call flat_slice_spefs,$(call flat_corner,$*))" \
	  $(call LAYOUT,$(FLAT_SCRIPT)),$(FLAT_OUT)/logs/$*.log)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: flat-timing flat-timing-selftest flat-timing-selftest-runs

# Fails on a negative slack, a path group without a path, a cross-level
# skew over its limit, a slice group that uses more time outside than its
# budget, or a run, summary or budget that can't be read.
flat-timing: $(FLAT_RUNS:%=$(FLAT_OUT)/%.summary) $(FLAT_BUDGETS)
	$(FLAT_SUMMARY) --runs $(FLAT_RUNS) --budgets $(FLAT_BUDGETS) --report $(FLAT_OUT)/flat_timing.rpt \
	  $(filter %.summary,$^)

# Bad inputs that must fail. The summary cases need no design and run in
# CI, against budgets of their own so that a change of the slice's budgets
# leaves them as written. The run cases time the full design with one
# input changed, a session each, on the hand-off views.
flat-timing-selftest:
	$(FLAT_SUMMARY) --selftest $(FLAT_CASES) --kind summary --budgets $(FLAT_CASES)/budgets.sdc --scratch $(FLAT_OUT)/cases

flat-timing-selftest-runs:
	$(FLAT_SUMMARY) --selftest $(FLAT_CASES) --kind run --budgets $(FLAT_BUDGETS) --scratch $(FLAT_OUT)/cases \
	  --make "$(MAKE) -f $(firstword $(MAKEFILE_LIST))" FLAT_INPUT=$(FLAT_INPUT)
