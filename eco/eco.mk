# ----------------------------------------------------------------------
# eco.mk    Release 1.1: functional ECO of the routed slice
# ----------------------------------------------------------------------

# The slice of release 1.0 is built as before. Its RTL is copied and
# patched, the copy synthesized, and the gates that the routed 1.0
# database lacks are placed and routed into a copy of it.
ECO1         := pf_slice_eco1
ECO1_DIR     := $(BUILD)/$(ECO1)
ECO1_PATCH   := eco/pf_slice-eco1.rtl.patch
ECO1_PATCHES := $(ECO1_PATCH) eco/pf_slice-eco1.bench.patch
ECO1_START   := $(BUILD)/pf_slice/7_route
ECO1_LIBERTY := $(LIBERTY_SS)

# Patched copy of the slice's RTL and bench, with the RTL's file list
$(ECO1_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO1_PATCHES) rtl/slice.f $(call rtl_files,rtl/slice.f) $(shell find tb -type f | sort),)

$(ECO1_DIR)/src/slice.f: $(ECO1_DIR)/src.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	cd $(@D) && for patch in $(ECO1_PATCHES); do patch -s -p1 < $(CURDIR)/$$patch || exit 1; done
	sed -e 's:^rtl/:$(@D)/rtl/:' rtl/slice.f > $@

# Synthesis of the patched RTL, with the slice's script and settings
$(ECO1_DIR)/1_synth.stamp: $(ECO1_DIR)/src/slice.f $(LIBERTY_SS) FORCE
	$(call stamp,$(ECO1_PATCH) $(SDC.pf_slice) tools/synth.tcl $(filter-out FORCE,$^) \
	  $(call rtl_files,$(ECO1_DIR)/src/slice.f),$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.stamp
	$(call logged,LEVEL=pf_slice SYNTH_OUTPUT=$@ RTL_LIST=$(ECO1_DIR)/src/slice.f SDC_FILE=$(SDC.pf_slice) \
	  SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(call SYNTHESIZE,$(@D)/1_synth.run.json),$(@D)/logs/1_synth.log)

# Gates of the new netlist that the routed database lacks
$(ECO1_DIR)/patch.tcl: $(ECO1_DIR)/1_synth.v $(ECO1_START).odb eco/netlist_patch.py
	@mkdir -p $(@D)/reports
	$(call logged,python3 eco/netlist_patch.py --old $(ECO1_START).v --new $< \
	  --liberty $(ECO1_LIBERTY) --hold scan_en=0 --tcl $@ --report $(@D)/reports/patch.rpt,$(@D)/logs/patch.log)

# ECO stage on the routed database, then fill and the final database
eco1_env = $(call stage_env,pf_slice) BUILD_DIR=$(ECO1_DIR)

$(ECO1_DIR)/7_eco1.odb: $(ECO1_DIR)/patch.tcl eco/pf_slice-eco1.tcl $(ECO1_START).odb
	@mkdir -p $(@D)/reports
	$(call logged,$(eco1_env) ECO_START=$(ECO1_START).odb ECO_PATCH=$< \
	  $(call LAYOUT,eco/pf_slice-eco1.tcl),$(@D)/logs/7_eco1.log)

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/7_eco1.odb flow/common/final.tcl
	$(call logged,$(eco1_env) FINAL_FROM=7_eco1 $(call LAYOUT,flow/common/final.tcl),$(@D)/logs/8_final.log)

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb flow/common/gds.py
	$(call logged,klayout -zz -r flow/common/gds.py -rd design=pf_slice -rd def_file=$(@D)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd gds_file=$@,$(@D)/logs/8_gds.log)

# Views of the ECO slice, as the level's own are written
ECO1_VIEWS := $(addprefix $(ECO1_DIR)/views/pf_slice,.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

$(ECO1_DIR)/views/pf_slice.lef $(ECO1_DIR)/views/pf_slice.v &: $(ECO1_DIR)/final.odb flow/common/abstract.tcl
	$(call logged,$(eco1_env) $(call LAYOUT,flow/common/abstract.tcl),$(ECO1_DIR)/logs/9_abstract.log)

$(ECO1_DIR)/views/pf_slice.%.sdc: $(ECO1_DIR)/final.odb flow/common/abstract.tcl
	$(call logged,$(eco1_env) CORNERS="slow typical fast" VIEW_MODE=$* \
	  $(call LAYOUT,flow/common/abstract.tcl),$(ECO1_DIR)/logs/9_sdc_$*.log)

$(ECO1_DIR)/views/pf_slice_%.lib $(ECO1_DIR)/views/pf_slice_%.spef: $(ECO1_DIR)/final.odb flow/common/timing_view.tcl
	$(call logged,$(eco1_env) CORNERS=$(corner_name.$*) VIEW_CORNER=$* \
	  $(call LAYOUT,flow/common/timing_view.tcl),$(ECO1_DIR)/logs/9_view_$*.log)

$(ECO1_VIEWS) $(foreach mode,$(MODES.pf_slice),$(ECO1_DIR)/views/pf_slice.$(mode).sdc): private THREADS := $(VIEW_THREADS)

# Timing of the ECO's final database in each mode
$(ECO1_DIR)/final.timing.rpt: $(ECO1_DIR)/final.odb flow/common/report.tcl flow/common/stage_timing.tcl
	@for mode in $(MODES.pf_slice); do \
	  echo "run: final.$$mode"; \
	  $(eco1_env) STAGE=final MODE=$$mode $(call LAYOUT,flow/common/report.tcl) \
	    > $(@D)/logs/final.$$mode.log 2>&1 || { tail -25 $(@D)/logs/final.$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES.pf_slice),$(@D)/reports/final.$(mode).summary) > $@

.PHONY: $(ECO1) $(ECO1).synth $(ECO1).final $(ECO1).gds $(ECO1).views

$(ECO1).synth: $(ECO1_DIR)/1_synth.v
$(ECO1).final: $(ECO1_DIR)/final.timing.rpt
$(ECO1).gds:   $(ECO1_DIR)/final.gds
$(ECO1).views: $(ECO1_VIEWS)
$(ECO1):       $(ECO1).final $(ECO1).gds $(ECO1).views

# ----------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------

.PHONY: equivalence-$(ECO1) equivalence-selftest-$(ECO1)

equivalence_eco1 = --level pf_slice --rtl-list $(ECO1_DIR)/src/slice.f --synthesis $(ECO1_DIR)/1_synth.v \
    --stamp $(ECO1_DIR)/1_synth.stamp --liberty $(LIBERTY_SS) --remove-port scan_out \
    --threads $(EQUIVALENCE_THREADS) --netlist $(ECO1_DIR)/final.v

equivalence-$(ECO1): $(ECO1_DIR)/final.timing.rpt
	$(PROVE_EQUIVALENCE) $(equivalence_eco1) --work $(BUILD)/equivalence/$(ECO1)

# One gate of the ECO netlist is changed, and the proof must fail.
equivalence-selftest-$(ECO1): $(ECO1_DIR)/final.timing.rpt
	$(PROVE_EQUIVALENCE) $(equivalence_eco1) --work $(BUILD)/equivalence/$(ECO1).selftest --change-gate layout

# ----------------------------------------------------------------------
# Top of release 1.1
# ----------------------------------------------------------------------

# The routed top of 1.0 stays as it is, and its GDS is merged again with
# the ECO slice's layout.
TOP_ECO1_DIR := $(BUILD)/pf_top_eco1

$(TOP_ECO1_DIR)/%: MACRO_LEFS := $(MACRO_LEFS) $(ECO1_DIR)/views/pf_slice.lef $(PHY_LEF)
$(TOP_ECO1_DIR)/%: LIBERTY_SS := $(LIBERTY_SS) $(ECO1_DIR)/views/pf_slice_ss.lib $(PHY_LIB_SS)
$(TOP_ECO1_DIR)/%: LIBERTY_TT := $(LIBERTY_TT) $(ECO1_DIR)/views/pf_slice_tt.lib $(PHY_LIB_TT)
$(TOP_ECO1_DIR)/%: LIBERTY_FF := $(LIBERTY_FF) $(ECO1_DIR)/views/pf_slice_ff.lib $(PHY_LIB_FF)

$(TOP_ECO1_DIR)/final.gds: $(BUILD)/pf_top/final.odb flow/pf_top/gds.py $(ECO1_DIR)/final.gds
	$(call logged,klayout -zz -r flow/pf_top/gds.py -rd design=pf_top -rd def_file=$(BUILD)/pf_top/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd block_gds="$(ECO1_DIR)/final.gds" -rd black_boxes="fakeram_ d2d_phy" \
	  -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd gds_file=$@,$(TOP_ECO1_DIR)/logs/8_gds.log)

# The top's views of 1.1 come from its 1.0 database, timed with the ECO
# slice's Liberty.
top_eco1_env = $(call stage_env,pf_top) BUILD_DIR=$(TOP_ECO1_DIR)
TOP_ECO1_VIEWS := $(addprefix $(TOP_ECO1_DIR)/views/pf_top,.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

$(TOP_ECO1_DIR)/final.odb: $(BUILD)/pf_top/final.odb
	@mkdir -p $(@D)
	ln -sfn $(CURDIR)/$< $@

$(TOP_ECO1_DIR)/views/pf_top.lef $(TOP_ECO1_DIR)/views/pf_top.v &: $(TOP_ECO1_DIR)/final.odb flow/common/abstract.tcl \
  $(ECO1_VIEWS)
	$(call logged,$(top_eco1_env) $(call LAYOUT,flow/common/abstract.tcl),$(TOP_ECO1_DIR)/logs/9_abstract.log)

$(TOP_ECO1_DIR)/views/pf_top.%.sdc: $(TOP_ECO1_DIR)/final.odb flow/common/abstract.tcl $(ECO1_VIEWS)
	$(call logged,$(top_eco1_env) CORNERS="slow typical fast" VIEW_MODE=$* \
	  $(call LAYOUT,flow/common/abstract.tcl),$(TOP_ECO1_DIR)/logs/9_sdc_$*.log)

$(TOP_ECO1_DIR)/views/pf_top_%.lib $(TOP_ECO1_DIR)/views/pf_top_%.spef: $(TOP_ECO1_DIR)/final.odb \
  flow/common/timing_view.tcl $(ECO1_VIEWS)
	$(call logged,$(top_eco1_env) CORNERS=$(corner_name.$*) VIEW_CORNER=$* \
	  $(call LAYOUT,flow/common/timing_view.tcl),$(TOP_ECO1_DIR)/logs/9_view_$*.log)

$(TOP_ECO1_VIEWS) $(foreach mode,$(MODES.pf_top),$(TOP_ECO1_DIR)/views/pf_top.$(mode).sdc): private THREADS := $(VIEW_THREADS)

.PHONY: pf_top_eco1.gds pf_top_eco1.views
pf_top_eco1.gds:   $(TOP_ECO1_DIR)/final.gds
pf_top_eco1.views: $(TOP_ECO1_VIEWS)

# ----------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------

# The views of both levels of 1.1 sit beside those of 1.0, under
# release-1.1, each with the same first line naming its source.
HANDOFF_ECO1 := $(HANDOFF)/release-1.1

eco1_handoff_views = $(patsubst $(2)/views/%,$(HANDOFF_ECO1)/$(1)/%,$(filter $(2)/views/%,$(3)) \
                       $(foreach mode,$(MODES.$(1)),$(2)/views/$(1).$(mode).sdc))
ECO1_HANDOFF_FILES := $(HANDOFF_ECO1)/pf_slice/pf_slice.gds $(HANDOFF_ECO1)/pf_top/pf_top.gds \
                      $(call eco1_handoff_views,pf_slice,$(ECO1_DIR),$(ECO1_VIEWS)) \
                      $(call eco1_handoff_views,pf_top,$(TOP_ECO1_DIR),$(TOP_ECO1_VIEWS))

eco1_view_note = $(notdir $(1)), written by make handoff ($(call view_script,$(1))) from $(2)/final.odb

$(HANDOFF_ECO1)/pf_slice/pf_slice.gds: $(ECO1_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO1)/pf_top/pf_top.gds: $(TOP_ECO1_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO1)/pf_slice/%: $(ECO1_DIR)/views/%
	@mkdir -p $(@D)
	{ echo '$(call comment_line,$@,$(call eco1_view_note,$@,$(ECO1_DIR)))'; cat $<; } > $@.new
	mv $@.new $@

$(HANDOFF_ECO1)/pf_top/%: $(TOP_ECO1_DIR)/views/%
	@mkdir -p $(@D)
	{ echo '$(call comment_line,$@,$(call eco1_view_note,$@,$(TOP_ECO1_DIR)))'; cat $<; } > $@.new
	mv $@.new $@

$(HANDOFF)/sha256sums.txt: $(ECO1_HANDOFF_FILES)

# ----------------------------------------------------------------------
# Own checks of release 1.1
# ----------------------------------------------------------------------

# The checks of release 1.0, pointed at the ECO slice and at the 1.0 top
# that holds it. The slice's scan chains are those of 1.0, since the ECO
# leaves every register and its chain alone.
ECO1_CHECKS := $(BUILD)/checks_eco1
ECO1_CHAINS := $(BUILD)/pf_slice/reports/5_cts.scan_chains.txt

.PHONY: check-floorplan-$(ECO1) scan-shift-$(ECO1) four-state-$(ECO1) flat-timing-$(ECO1) \
        check-ir-$(ECO1) timing-correlation-$(ECO1) timing-correlation-pf_top_eco1 checks-$(ECO1)

check-floorplan-$(ECO1):
	$(FLOORPLAN_CHECK) --level pf_slice --settings flow/pf_slice/settings.tcl \
	  --def $(ECO1_DIR)/final.def --netlist $(ECO1_DIR)/final.v --chains $(ECO1_CHAINS) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
	$(MAKE) check-floorplan-pf_top FLOORPLAN_STAGE=final SLICE_LEF=$(ECO1_DIR)/views/pf_slice.lef

scan-shift-$(ECO1):
	$(MAKE) scan-shift-pf_slice scan-shift-pf_top SCAN_NETLIST.pf_slice=$(ECO1_DIR)/final.v \
	  SCAN_CHAINS.pf_slice=$(ECO1_CHAINS) SCAN_SLICE_VIEW=$(ECO1_DIR)/views/pf_slice.v SCAN_OUT=$(ECO1_CHECKS)/scan

four-state-$(ECO1):
	$(MAKE) four-state-pf_slice four-state-pf_top FOUR_STATE_NETLIST.pf_slice=$(ECO1_DIR)/final.v \
	  FOUR_STATE_SLICE_NETLIST=$(ECO1_DIR)/views/pf_slice.v FOUR_STATE_DIR=$(ECO1_CHECKS)/four_state

flat-timing-$(ECO1):
	$(MAKE) flat-timing FLAT_SLICE_VIEWS=$(ECO1_DIR)/views FLAT_OUT=$(ECO1_CHECKS)/flat_timing

# IR drop of the 1.0 top with the slices' power from the ECO slice's
# sign-off
ECO1_SLICE_REPORT := $(BUILD)/signoff/pf_slice-eco1/report.json
ECO1_IR_CHECK     := python3 scripts/check_ir.py --slice-report $(ECO1_SLICE_REPORT)

$(TOP_ECO1_DIR)/final.ir.rpt: $(BUILD)/pf_top/final.odb $(ECO1_SLICE_REPORT) flow/pf_top/ir.tcl \
  flow/pf_top/bumps.tcl flow/pf_top/settings.tcl
	@mkdir -p $(@D)/reports
	ln -sfn $(CURDIR)/$(BUILD)/pf_top/final.def $(@D)/final.def
	$(call logged,$(call stage_env,pf_top) BUILD_DIR=$(TOP_ECO1_DIR) IR_STAGE=final \
	  IR_SLICE_WATTS=$$($(ECO1_IR_CHECK) --slice-watts) \
	  $(call IR_ANALYSIS,flow/pf_top/ir.tcl),$(@D)/logs/final.ir.log)
	cp $(@D)/reports/final.ir.summary $@

check-ir-$(ECO1): $(TOP_ECO1_DIR)/final.ir.rpt
	$(ECO1_IR_CHECK) --summary $< --top-limits signoff/pf_top.limits.toml --slice-limits signoff/pf_slice.limits.toml

# Flow against sign-off: the ECO slice's own, and the unchanged top's
# flow against its sign-off with the ECO slice
$(ECO1_DIR)/reports/final.%.endpoint_slack: $(ECO1_DIR)/final.def flow/common/endpoint_slack.tcl \
  flow/common/stage_timing.tcl $(wildcard constraints/pf_slice.*sdc)
	$(call logged,$(eco1_env) STAGE=final MODE=$* $(call LAYOUT,flow/common/endpoint_slack.tcl),$(ECO1_DIR)/logs/final.$*.endpoint_slack.log)

# The modes are read at the second expansion, since the correlation's
# own make fragment is included after this one.
timing-correlation-$(ECO1): $$(foreach mode,$$(CORRELATION_MODES),$(ECO1_DIR)/reports/final.$$(mode).endpoint_slack)
	$(CORRELATION) --level $(ECO1) --signoff $(SIGNOFF_OUT)/pf_slice-eco1 --flow $(ECO1_DIR) \
	  --modes $(CORRELATION_MODES) --report $(ECO1_DIR)/reports/final.correlation.rpt

timing-correlation-pf_top_eco1: $$(foreach mode,$$(CORRELATION_MODES),$(BUILD)/pf_top/reports/final.$$(mode).endpoint_slack)
	@mkdir -p $(TOP_ECO1_DIR)/reports
	$(CORRELATION) --level pf_top --signoff $(SIGNOFF_OUT)/pf_top-eco1 --flow $(BUILD)/pf_top \
	  --modes $(CORRELATION_MODES) --report $(TOP_ECO1_DIR)/reports/final.correlation.rpt

# ----------------------------------------------------------------------
# Hand-off views of release 1.1 against their layouts
# ----------------------------------------------------------------------

# The checks of the 1.0 views, on the copies under release-1.1: each
# abstract against its GDS, and each Liberty against the routed port
# timing of its layout, the ECO slice's and that of the 1.0 top timed
# with the ECO slice's Liberty.
ECO1_VIEW_LEVELS := pf_slice pf_top
eco1_level_dir    = $(if $(filter pf_slice,$(1)),$(ECO1_DIR),$(TOP_ECO1_DIR))
eco1_level_env    = $(if $(filter pf_slice,$(1)),$(eco1_env),$(top_eco1_env))
eco1_port_figures = $(foreach corner,$(VIEW_CORNERS),$(call eco1_level_dir,$(1))/reports/$(1)_$(corner).ports)

.PHONY: check-abstract-$(ECO1) check-timing-view-$(ECO1) check-views-$(ECO1)

check-abstract-$(ECO1): $(foreach level,$(ECO1_VIEW_LEVELS),$(HANDOFF_ECO1)/$(level)/$(level).lef \
  $(HANDOFF_ECO1)/$(level)/$(level).gds)
	@failed=0; \
	for level in $(ECO1_VIEW_LEVELS); do \
	  $(ABSTRACT_CHECK) --cell $$level --lef $(HANDOFF_ECO1)/$$level/$$level.lef \
	    --gds $(HANDOFF_ECO1)/$$level/$$level.gds --layer-map $(LAYER_MAP) || failed=1; \
	done; \
	test $$failed -eq 0

define eco1_port_timing
$(call eco1_level_dir,$(1))/reports/$(1)_%.ports: $(call eco1_level_dir,$(1))/final.odb \
  $(HANDOFF_ECO1)/$(1)/$(1)_%.spef scripts/port_timing.tcl $(call level_constraints,$(1))
	@mkdir -p $$(@D)
	$$(call logged,$$(call eco1_level_env,$(1)) CORNERS=$$(corner_name.$$*) \
	  PORT_SPEF=$(HANDOFF_ECO1)/$(1)/$(1)_$$*.spef \
	  PORT_INPUTS="$(PORT_INPUTS.$(1))" PORT_OUTPUTS="$(PORT_OUTPUTS.$(1))" PORT_FIGURES=$$@ \
	  $$(call LAYOUT,scripts/port_timing.tcl),$(call eco1_level_dir,$(1))/logs/9_ports_$$*.log)

$(call eco1_port_figures,$(1)): private THREADS := $(VIEW_THREADS)
endef

$(foreach level,$(ECO1_VIEW_LEVELS),$(eval $(call eco1_port_timing,$(level))))

eco1_timing_view_pairs = $(foreach level,$(ECO1_VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS), \
    --pair $(HANDOFF_ECO1)/$(level)/$(level)_$(corner).lib $(call eco1_level_dir,$(level))/reports/$(level)_$(corner).ports))

check-timing-view-$(ECO1): $(foreach level,$(ECO1_VIEW_LEVELS),$(call eco1_port_figures,$(level)) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_ECO1)/$(level)/$(level)_$(corner).lib))
	$(TIMING_VIEW_CHECK) $(eco1_timing_view_pairs) $(TIMING_VIEW_LIMITS) --report $(VIEWS_OUT)/timing_view_$(ECO1).rpt

check-views-$(ECO1): check-abstract-$(ECO1) check-timing-view-$(ECO1)
