# ----------------------------------------------------------------------
# signoff.mk    Whole sign-off of both levels
# ----------------------------------------------------------------------

# Every level is built to GDS and its views, then the sign-off command
# runs on the slice and the top, one at a time, and the project's own
# checks on the final netlists and layouts: floorplan and keep-out, scan
# shift, four-state, flat timing, the IR drop at the PHY, and the flow's
# final timing against sign-off's. Each step runs even when one before it
# failed, and the target fails if any did. SIGNOFF_OPTIONS=--record
# records the sign-off runs.
SIGNOFF_JOBS    ?= 4
SIGNOFF_OPTIONS ?=

SIGNOFF_STEPS := \
    "signoff run signoff/pf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)" \
    "signoff run signoff/pf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)" \
    "$(MAKE) check-floorplan-pf_slice check-floorplan-pf_top FLOORPLAN_STAGE=final" \
    "$(MAKE) scan-shift-pf_slice scan-shift-pf_top" \
    "$(MAKE) four-state-pf_slice four-state-pf_top" \
    "$(MAKE) flat-timing" \
    "$(MAKE) check-ir" \
    "$(MAKE) timing-correlation-pf_slice timing-correlation-pf_top"

.PHONY: signoff

signoff:
	$(MAKE) pf_slice.gds pf_slice.views pf_top.gds pf_top.views
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if ! $$step; then echo "signoff: FAILED $$step"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi; \
	echo "signoff: every step passed"
