# ----------------------------------------------------------------------
# pf_top.mk    Top-level stages on the slice and PHY views
# ----------------------------------------------------------------------

RTL_LIST.pf_top := $(BUILD)/pf_top/rtl.f
SDC.pf_top      := constraints/pf_top.sdc
MODES.pf_top    := flow func shift
CORNERS.pf_top  := slow fast

# The top is synthesized from its own list and the wrappers that the
# slice's list shares, without the slice's modules, which stand in as a
# black box by their views.
$(BUILD)/pf_top/rtl.f: rtl/slice.f rtl/top.f
	@mkdir -p $(@D)
	{ grep '^rtl/common/' rtl/slice.f; cat rtl/top.f; } | awk '!seen[$$0]++' > $@

# ----------------------------------------------------------------------
# Views of the hardened slice and the PHY
# ----------------------------------------------------------------------

# The slice's views are written by its own flow from its routed database.
# Each can be pointed elsewhere on make's command line, for example at a
# copy, so that the top's stages do not rebuild the slice.
SLICE_VIEWS  ?= $(BUILD)/pf_slice/views
SLICE_LEF    ?= $(SLICE_VIEWS)/pf_slice.lef
SLICE_LIB_SS ?= $(SLICE_VIEWS)/pf_slice_ss.lib
SLICE_LIB_TT ?= $(SLICE_VIEWS)/pf_slice_tt.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/pf_slice_ff.lib
PHY_LEF      ?= views/d2d_phy.lef
PHY_LIB_SS   ?= views/d2d_phy_ss.lib
PHY_LIB_TT   ?= views/d2d_phy_tt.lib
PHY_LIB_FF   ?= views/d2d_phy_ff.lib

# The top's flow times the paths into a slice at SS against the slice's
# input budgets, by a copy of its view whose setup constraints are raised
# to what each budget implies. Without it the top spent whatever slack the
# slice left behind a pin (649.5 ps outside on the mesh inputs, budget
# 630, run R31). Sign-off and flat timing read the slice's own views.
SLICE_CLOCK         ?= $(BUILD)/pf_slice/reports/final.clock
SLICE_BUDGET_LIB_SS := $(BUILD)/pf_top/budget/pf_slice_ss.lib

$(SLICE_BUDGET_LIB_SS): $(SLICE_LIB_SS) $(SLICE_CLOCK) $(SDC.pf_slice) scripts/budget_view.py scripts/flat_timing_summary.py
	@mkdir -p $(@D)
	python3 scripts/budget_view.py --liberty $(SLICE_LIB_SS) --budgets $(SDC.pf_slice) --clock $(SLICE_CLOCK) \
	  --period 952 --uncertainty 30 --output $@

TOP_VIEWS := $(SLICE_LEF) $(SLICE_BUDGET_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF) \
             $(PHY_LEF) $(PHY_LIB_SS) $(PHY_LIB_TT) $(PHY_LIB_FF)

# Liberty and LEF of the black boxes join the kit's for every top stage.
# The values are expanded here, once, because a target's value passes to
# its prerequisites, where an append would add the views again.
$(BUILD)/pf_top/%: LIBERTY_SS := $(LIBERTY_SS) $(SLICE_BUDGET_LIB_SS) $(PHY_LIB_SS)
$(BUILD)/pf_top/%: LIBERTY_TT := $(LIBERTY_TT) $(SLICE_LIB_TT) $(PHY_LIB_TT)
$(BUILD)/pf_top/%: LIBERTY_FF := $(LIBERTY_FF) $(SLICE_LIB_FF) $(PHY_LIB_FF)
$(BUILD)/pf_top/%: MACRO_LEFS := $(MACRO_LEFS) $(SLICE_LEF) $(PHY_LEF)

# A new view, or a change of the constraints that the flow's file
# sources, redoes synthesis and the floorplan, by content. The stages of
# the top's own hash all the flow's constraint files.
TOP_SDC := $(SDC.pf_top) constraints/pf_top.common.sdc constraints/pf_top.constants.sdc

$(BUILD)/pf_top/1_synth.stamp:     $(BUILD)/pf_top/rtl.f $(SLICE_BUDGET_LIB_SS) $(PHY_LIB_SS) $(TOP_SDC)
$(BUILD)/pf_top/2_floorplan.stamp: $(TOP_VIEWS) $(TOP_SDC)

# ----------------------------------------------------------------------
# Stages of the top's own
# ----------------------------------------------------------------------

# The top stitches its own chains from scan_in[16] on, since the slices'
# chains 0 to 15 are joined in the RTL, so its global placement runs the
# level's script in place of the common one.
$(BUILD)/pf_top/3_global_place.odb: $(BUILD)/pf_top/3_global_place.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/global_place.tcl),$(@D)/logs/3_global_place.log)

# Its placement stage repairs setup on a global route, since the top's long
# nets run on the upper layers, so that stage runs the level's script too.
$(BUILD)/pf_top/4_place.stamp: $(BUILD)/pf_top/3_global_place.odb FORCE
	$(call stamp,$(@D)/3_global_place.def $(TOP_SDC) flow/pf_top/place.tcl \
	  $(addprefix flow/common/,setup.tcl figures.tcl) flow/pf_top/settings.tcl,$(LAYOUT_DONT_USE_CELLS) $(CORNERS.pf_top) $(THREADS))

$(BUILD)/pf_top/4_place.odb: $(BUILD)/pf_top/4_place.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/place.tcl),$(@D)/logs/4_place.log)

# The top's clock tree has a planned trunk and the slices' clock pins
# led by their own insertion delay, so it runs the level's script too.
$(BUILD)/pf_top/5_cts.stamp: $(BUILD)/pf_top/4_place.odb FORCE
	$(call stamp,$(@D)/4_place.def $(TOP_SDC) flow/pf_top/cts.tcl \
	  $(call late_scripts,pf_top,scan.tcl),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.pf_top) $(THREADS))

$(BUILD)/pf_top/5_cts.odb: $(BUILD)/pf_top/5_cts.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/cts.tcl),$(@D)/logs/5_cts.log)

# Clock ECO on the routed top, which the fill stage then reads
$(BUILD)/pf_top/7_eco.stamp: $(BUILD)/pf_top/7_route.odb FORCE
	$(call stamp,$(@D)/7_route.def $(TOP_SDC) flow/pf_top/eco.tcl \
	  $(call late_scripts,pf_top,),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.pf_top) $(THREADS))

$(BUILD)/pf_top/7_eco.odb: $(BUILD)/pf_top/7_eco.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/eco.tcl),$(@D)/logs/7_eco.log)

$(BUILD)/pf_top/8_final.stamp: $(BUILD)/pf_top/7_eco.odb FORCE
	$(call stamp,$(@D)/7_eco.def $(TOP_SDC) $(call late_scripts,pf_top,final.tcl), \
	  $(LAYOUT_DONT_USE_CELLS) $(CORNERS.pf_top) $(THREADS))

FINAL_FROM.pf_top := 7_eco

# Trial global route of the placed top, for overflow in the spine, the
# channels and the north margin before the clock tree
$(BUILD)/pf_top/5_trial_route.stamp: $(BUILD)/pf_top/4_place.odb FORCE
	$(call stamp,$(@D)/4_place.def $(COMMON_SCRIPTS) $(call level_scripts,pf_top),$(THREADS))

$(BUILD)/pf_top/5_trial_route.odb: $(BUILD)/pf_top/5_trial_route.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/trial_route.tcl),$(@D)/logs/5_trial_route.log)

# GDS of the top, with the slices' own layout merged in. The PHY, whose
# layout its own team keeps, stays empty as the SRAMs do.
SLICE_GDS ?= $(BUILD)/pf_slice/final.gds

$(BUILD)/pf_top/final.gds: $(BUILD)/pf_top/final.odb flow/pf_top/gds.py $(SLICE_GDS)
	$(call logged,klayout -zz -r flow/pf_top/gds.py -rd design=pf_top -rd def_file=$(@D)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd block_gds="$(SLICE_GDS)" -rd black_boxes="fakeram_ d2d_phy" \
	  -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd gds_file=$@,$(@D)/logs/8_gds.log)

# Static IR drop of the placed top from the assumed bumps, an estimate
$(BUILD)/pf_top/4_place.ir.rpt: $(BUILD)/pf_top/4_place.odb flow/pf_top/ir.tcl flow/pf_top/bumps.tcl flow/pf_top/settings.tcl
	$(call logged,$(call stage_env,pf_top) IR_STAGE=4_place $(call IR_ANALYSIS,flow/pf_top/ir.tcl),$(@D)/logs/4_place.ir.log)
	cp $(@D)/reports/4_place.ir.summary $@

# The same on the final top, with the slices' power from their sign-off
# run, judged against the levels' shares of the drop
IR_SLICE_REPORT ?= $(BUILD)/signoff/pf_slice/report.json
IR_CHECK        := python3 scripts/check_ir.py --slice-report $(IR_SLICE_REPORT)

$(BUILD)/pf_top/final.ir.rpt: $(BUILD)/pf_top/final.odb $(IR_SLICE_REPORT) flow/pf_top/ir.tcl \
  flow/pf_top/bumps.tcl flow/pf_top/settings.tcl
	$(call logged,$(call stage_env,pf_top) IR_STAGE=final IR_SLICE_WATTS=$$($(IR_CHECK) --slice-watts) \
	  $(call IR_ANALYSIS,flow/pf_top/ir.tcl),$(@D)/logs/final.ir.log)
	cp $(@D)/reports/final.ir.summary $@

.PHONY: check-ir check-ir-selftest

check-ir: $(BUILD)/pf_top/final.ir.rpt
	$(IR_CHECK) --summary $< --top-limits signoff/pf_top.limits.toml --slice-limits signoff/pf_slice.limits.toml

# Each case is a summary, a slice report or a limits file that must fail
# with the line that the case names.
IR_CASES := tests/cases/ir

check-ir-selftest:
	@passed=0; failed=0; \
	for case in $(IR_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  summary=$$(sed -n 's/^summary  *//p' $$case); \
	  report=$$(sed -n 's/^report  *//p' $$case); \
	  limits=$$(sed -n 's/^limits  *//p' $$case); \
	  expected=$$(sed -n 's/^expect  *//p' $$case); \
	  output=$$(python3 scripts/check_ir.py --summary $(IR_CASES)/$${summary:-clean.summary} \
	    --slice-report $(IR_CASES)/$${report:-clean.json} \
	    --top-limits $${limits:-signoff/pf_top.limits.toml} --slice-limits signoff/pf_slice.limits.toml 2>&1); \
	  status=$$?; \
	  if [ "$$name" = clean ]; then \
	    if [ $$status -eq 0 ]; then echo "PASS  clean passes"; passed=$$((passed + 1)); \
	    else echo "FAIL  clean: $$output"; failed=$$((failed + 1)); fi; \
	  elif [ $$status -ne 0 ] && [ -n "$$expected" ] && echo "$$output" | grep -qF -- "$$expected"; then \
	    echo "PASS  $$name: $$expected"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name: exit $$status"; echo "$$output" | sed 's/^/      /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-ir-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 1

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: pf_top pf_top.synth pf_top.floorplan pf_top.global_place pf_top.place \
        pf_top.timing pf_top.image pf_top.trial_route pf_top.ir pf_top.cts \
        pf_top.global_route pf_top.route pf_top.final pf_top.gds

pf_top.synth:        $(BUILD)/pf_top/1_synth.v
pf_top.floorplan:    $(BUILD)/pf_top/2_floorplan.odb
pf_top.global_place: $(BUILD)/pf_top/3_global_place.odb
pf_top.place:        $(BUILD)/pf_top/4_place.odb
pf_top.timing:       $(BUILD)/pf_top/4_place.timing.rpt
pf_top.image:        doc/images/pf_top_placed.png
pf_top.trial_route:  $(BUILD)/pf_top/5_trial_route.odb
pf_top.ir:           $(BUILD)/pf_top/4_place.ir.rpt
pf_top.cts:          $(BUILD)/pf_top/5_cts.timing.rpt
pf_top.global_route: $(BUILD)/pf_top/6_global_route.timing.rpt
pf_top.route:        $(BUILD)/pf_top/7_route.timing.rpt
pf_top.final:        $(BUILD)/pf_top/final.timing.rpt
pf_top.gds:          $(BUILD)/pf_top/final.gds doc/images/pf_top_routed.png
pf_top:              pf_top.timing pf_top.image
