# ----------------------------------------------------------------------
# signoff.mk    Whole sign-off of the slice and the top
# ----------------------------------------------------------------------

# Both levels are built to GDS and their views. The sign-off command then
# runs on the slice and on the top, one after the other, each with its
# log, and the project's own checks run on the final netlists and
# layouts: floorplan and keep-out, scan shift, four-state, flat timing,
# the IR drop at the PHY, and the flow's final timing against sign-off's.
# Each step runs even when one before it failed, and the target fails if
# any did. SIGNOFF_OPTIONS=--record records the sign-off runs.
SIGNOFF_JOBS    ?= 4
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS    := $(BUILD)/signoff_logs

SIGNOFF_CONFIGURATIONS := signoff/pf_slice.toml signoff/pf_top.toml

SIGNOFF_CHECKS := \
    "$(MAKE) check-floorplan-pf_slice check-floorplan-pf_top FLOORPLAN_STAGE=final" \
    "$(MAKE) scan-shift-pf_slice scan-shift-pf_top" \
    "$(MAKE) four-state-pf_slice four-state-pf_top" \
    "$(MAKE) flat-timing" \
    "$(MAKE) check-ir" \
    "$(MAKE) timing-correlation-pf_slice timing-correlation-pf_top"

.PHONY: signoff signoff-build

signoff-build:
	$(MAKE) pf_slice.gds pf_slice.views pf_top.gds pf_top.views

signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for configuration in $(SIGNOFF_CONFIGURATIONS); do \
	  step="signoff run $$configuration -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)"; \
	  log=$(SIGNOFF_LOGS)/$$(basename $$configuration).log; \
	  echo "signoff: $$step (log $$log)"; \
	  if ! $$step > $$log 2>&1; then echo "signoff: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$step"; \
	  if ! $$step; then echo "signoff: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi; \
	echo "signoff: every step passed"
