# ----------------------------------------------------------------------
# timing_correlation.mk    Flow timing against sign-off's, worst endpoints
# ----------------------------------------------------------------------

# The check compares the flow's slack on the final layout with that of
# the sign-off run that judged the same layout, at sign-off's worst
# endpoints. It builds neither the layout nor sign-off's reports, and the
# final DEF must be the one whose hash sign-off recorded.

CORRELATION         = python3 scripts/timing_correlation.py
CORRELATION_MODES  ?= func
CORRELATION_LEVELS := pf_slice pf_top
CORRELATION_CASES  := tests/cases/timing_correlation
SIGNOFF_OUT        ?= $(BUILD)/signoff

# ----------------------------------------------------------------------
# Flow's slack at every endpoint
# ----------------------------------------------------------------------

# $(1): level, $(2): mode
define endpoint_slack_rule
$(BUILD)/$(1)/reports/final.$(2).endpoint_slack: $(BUILD)/$(1)/final.def flow/common/endpoint_slack.tcl \
  flow/common/stage_timing.tcl $(wildcard constraints/$(1).*sdc)
	$$(call logged,$$(call stage_env,$(1)) STAGE=final MODE=$(2) \
	  $$(call LAYOUT,flow/common/endpoint_slack.tcl),$(BUILD)/$(1)/logs/final.$(2).endpoint_slack.log)
endef

$(foreach level,$(CORRELATION_LEVELS),$(foreach mode,func shift, \
  $(eval $(call endpoint_slack_rule,$(level),$(mode)))))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: $(CORRELATION_LEVELS:%=timing-correlation-%) timing-correlation-selftest

# Fails where the flow reads a slack more than 2 ps better than sign-off
# at one of sign-off's 50 worst setup endpoints at SS or hold endpoints
# at FF, or where a report is missing or can't be read.
$(CORRELATION_LEVELS:%=timing-correlation-%): timing-correlation-%: \
  $$(foreach mode,$$(CORRELATION_MODES),$(BUILD)/$$*/reports/final.$$(mode).endpoint_slack)
	$(CORRELATION) --level $* --signoff $(SIGNOFF_OUT)/$* --flow $(BUILD)/$* \
	  --modes $(CORRELATION_MODES) --report $(BUILD)/$*/reports/final.correlation.rpt

timing-correlation-selftest:
	$(CORRELATION) --selftest $(CORRELATION_CASES) --scratch $(BUILD)/timing_correlation/cases
