# ----------------------------------------------------------------------
# signoff.mk    Whole sign-off of releases 1.0 and 1.1
# ----------------------------------------------------------------------

# Every level is built to GDS and its views, release 1.0 and the ECO of
# release 1.1 alike. The sign-off command then runs on each configuration,
# the two slices side by side and then the tops, and the project's own
# checks run on the final netlists and layouts of both releases:
# floorplan and keep-out, scan shift, four-state, flat timing, the IR drop
# at the PHY, and the flow's final timing against sign-off's. Release
# 1.1's top and checks come first. Each step
# runs even when one before it failed, and the target fails if any did.
# SIGNOFF_OPTIONS=--record records the sign-off runs. SIGNOFF_TOPS_TOGETHER
# set to 1 runs the two tops side by side too, where memory allows.
SIGNOFF_JOBS          ?= 4
SIGNOFF_OPTIONS       ?=
SIGNOFF_TOPS_TOGETHER ?= 0
SIGNOFF_LOGS          := $(BUILD)/signoff_logs

signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

SIGNOFF_ROUND_SLICES := "$(call signoff_run,pf_slice)" "$(call signoff_run,pf_slice-eco1)"
SIGNOFF_ROUND_TOPS   := "$(call signoff_run,pf_top-eco1)" "$(call signoff_run,pf_top)"

SIGNOFF_CHECKS := \
    "$(MAKE) check-floorplan-$(ECO1)" \
    "$(MAKE) scan-shift-$(ECO1)" \
    "$(MAKE) four-state-$(ECO1)" \
    "$(MAKE) flat-timing-$(ECO1)" \
    "$(MAKE) check-ir-$(ECO1)" \
    "$(MAKE) timing-correlation-$(ECO1) timing-correlation-pf_top_eco1" \
    "$(MAKE) check-floorplan-pf_slice check-floorplan-pf_top FLOORPLAN_STAGE=final" \
    "$(MAKE) scan-shift-pf_slice scan-shift-pf_top" \
    "$(MAKE) four-state-pf_slice four-state-pf_top" \
    "$(MAKE) flat-timing" \
    "$(MAKE) check-ir" \
    "$(MAKE) timing-correlation-pf_slice timing-correlation-pf_top"

.PHONY: signoff signoff-build

signoff-build:
	$(MAKE) pf_slice.gds pf_slice.views pf_top.gds pf_top.views
	$(MAKE) $(ECO1).final $(ECO1).gds $(ECO1).views pf_top_eco1.gds

# A round's steps run side by side, each with its log, and a round ends
# when all of its steps have.
signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	round() { \
	  local pids=() names=() index=0; \
	  for step in "$$@"; do \
	    index=$$((index + 1)); \
	    log=$(SIGNOFF_LOGS)/$$(echo "$$step" | awk '{print $$3}' | xargs basename).log; \
	    echo "signoff: $$step (log $$log)"; \
	    $$step > $$log 2>&1 & pids+=($$!); names+=("$$step"); \
	  done; \
	  for index in "$${!pids[@]}"; do \
	    if ! wait $${pids[$$index]}; then echo "signoff: FAILED $${names[$$index]}"; failed=$$((failed + 1)); fi; \
	  done; \
	}; \
	round $(SIGNOFF_ROUND_SLICES); \
	if [ "$(SIGNOFF_TOPS_TOGETHER)" = 1 ]; then \
	  round $(SIGNOFF_ROUND_TOPS); \
	else \
	  for step in $(SIGNOFF_ROUND_TOPS); do round "$$step"; done; \
	fi; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$step"; \
	  if ! $$step; then echo "signoff: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi; \
	echo "signoff: every step passed"
