# ----------------------------------------------------------------------
# Makefile    Probe filter builds, layout stages and checks
# ----------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
THREADS := 8

export THREADS

include tools/tools.mk

.PHONY: all FORCE
all: pf_slice

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

PLATFORM   := $(FLOW_HOME)/platforms/asap7
TECH_LEF   := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef

# Liberty is unpacked under build, RVT first, then LVT and SLVT.
LIBERTY_DIR := $(BUILD)/platform
VT_FLAVOURS := RVT LVT SLVT
cell_liberty = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib     \
    INVBUF_$(vt)_$(1)_nldm_220122.lib \
    OA_$(vt)_$(1)_nldm_211120.lib     \
    SEQ_$(vt)_$(1)_nldm_220123.lib    \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib))
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram_256x64.lib
LIBERTY_SS    := $(call cell_liberty,SS) $(MACRO_LIBERTY)
LIBERTY_FF    := $(call cell_liberty,FF) $(MACRO_LIBERTY)
LIBERTY_TT    := $(call cell_liberty,TT) $(MACRO_LIBERTY)

# Flops without a scan twin, flops in the fast flavours, scan flops and
# clock gates are barred, beside the kit's crowded small cells.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4* DFFLQx4* DFFASRHQNx1* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# Layout may size the swapped scan flops within the regular flavour. With
# every scan flop barred, a port register stayed at SDFHx1, whose 156 ps
# from clock to QN at SS was most of the slice's output paths.
LAYOUT_DONT_USE_CELLS := $(filter-out SDF*,$(DONT_USE_CELLS)) \
                         SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

export PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS LAYOUT_DONT_USE_CELLS

$(LIBERTY_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIBERTY_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------

# A stamp holds a hash of a stage's inputs and settings and is rewritten
# only when that changes, so stages are redone by content, not by date.
# Inputs that make can't build are hashed here rather than listed as
# prerequisites, so that a missing one stops the build.
# $(1): input files, $(2): settings
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@echo '$(TOOL_VERSIONS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Runs a command with its log, and shows the end of the log on failure.
# $(1): command, $(2): log
define logged
@mkdir -p $(dir $(2))
@echo "run: $(notdir $(2))"
@( $(1) ) > $(2) 2>&1 || { tail -25 $(2); exit 1; }
endef

rtl_files = $(shell sed -e 's://.*::' -e 's:#.*::' $(1) 2>/dev/null | tr ' ' '\n' | grep -E '\.(sv|svh|v|vh)$$')

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

LEVELS := pf_slice

RTL_LIST.pf_slice := rtl/slice.f
SDC.pf_slice      := constraints/pf_slice.sdc
MODES.pf_slice    := flow func shift
CORNERS.pf_slice  := slow fast

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

.SECONDEXPANSION:

COMMON_SCRIPTS := $(wildcard flow/common/*.tcl)
level_scripts   = $(wildcard flow/$(1)/*.tcl) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# Scripts that each stage of level $(1) reads. Those that run on the
# routed layout or beside the flow leave the earlier stages alone.
AFTER_ROUTE_SCRIPTS := eco.tcl flat_timing.tcl ir.tcl
floorplan_scripts    = $(addprefix flow/common/,setup.tcl scan.tcl floorplan.tcl) \
                       $(filter-out $(addprefix flow/$(1)/,$(AFTER_ROUTE_SCRIPTS)),$(call level_scripts,$(1)))
global_place_scripts = $(addprefix flow/common/,setup.tcl scan.tcl global_place.tcl) \
                       $(wildcard flow/$(1)/settings.tcl flow/$(1)/global_place.tcl $(LAYOUT_HOOKS)/*.tcl)
place_scripts        = $(addprefix flow/common/,setup.tcl figures.tcl place.tcl) \
                       $(wildcard flow/$(1)/settings.tcl $(LAYOUT_HOOKS)/*.tcl)

# Environment of every stage of level $(1)
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC.$(1)) CORNERS="$(CORNERS.$(1))" \
            LIBERTY_SS="$(LIBERTY_SS)" LIBERTY_TT="$(LIBERTY_TT)" LIBERTY_FF="$(LIBERTY_FF)" \
            LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Synthesis
$(BUILD)/%/1_synth.stamp: $(LIBERTY_SS) FORCE
	$(call stamp,$(RTL_LIST.$*) $(call rtl_files,$(RTL_LIST.$*)) $(SDC.$*) tools/synth.tcl \
	  $(filter-out FORCE,$^),$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call logged,LEVEL=$* SYNTH_OUTPUT=$@ RTL_LIST=$(RTL_LIST.$*) SDC_FILE=$(SDC.$*) \
	  SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(call SYNTHESIZE,$(@D)/1_synth.run.json),$(@D)/logs/1_synth.log)

# Floorplan: outline, macros, pins, regions, taps, power grid, scan flops
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE | $(LIBERTY_TT) $(LIBERTY_FF)
	$(call stamp,$(filter-out FORCE,$^) $(SDC.$*) $(call floorplan_scripts,$*),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/floorplan.tcl),$(@D)/logs/2_floorplan.log)

# Global placement and scan chains
$(BUILD)/%/3_global_place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$(@D)/2_floorplan.def $(SDC.$*) $(call global_place_scripts,$*),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/3_global_place.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/global_place.tcl),$(@D)/logs/3_global_place.log)

# Repair and detailed placement
$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_global_place.odb FORCE
	$(call stamp,$(@D)/3_global_place.def $(SDC.$*) $(call place_scripts,$*),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/place.tcl),$(@D)/logs/4_place.log)

# Scripts that a stage after placement reads, $(2) being its own
late_scripts = $(addprefix flow/common/,setup.tcl figures.tcl $(2)) \
               $(wildcard flow/$(1)/settings.tcl $(LAYOUT_HOOKS)/*.tcl)

# Clock tree, SRAM clocks and repair behind the tree
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.odb FORCE
	$(call stamp,$(@D)/4_place.def $(SDC.$*) $(call late_scripts,$*,cts.tcl scan.tcl),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/cts.tcl),$(@D)/logs/5_cts.log)

# Global route, with repair on its parasitics
$(BUILD)/%/6_global_route.stamp: $(BUILD)/%/5_cts.odb FORCE
	$(call stamp,$(@D)/5_cts.def $(SDC.$*) $(call late_scripts,$*,global_route.tcl),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

$(BUILD)/%/6_global_route.odb: $(BUILD)/%/6_global_route.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/global_route.tcl),$(@D)/logs/6_global_route.log)

# Detailed route
$(BUILD)/%/7_route.stamp: $(BUILD)/%/6_global_route.odb FORCE
	$(call stamp,$(@D)/6_global_route.def $(SDC.$*) $(call late_scripts,$*,detailed_route.tcl),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/detailed_route.tcl),$(@D)/logs/7_route.log)

# Fill, then the final database, DEF and netlist
$(BUILD)/%/8_final.stamp: $(BUILD)/%/7_route.odb FORCE
	$(call stamp,$(@D)/7_route.def $(SDC.$*) $(call late_scripts,$*,final.tcl),$(LAYOUT_DONT_USE_CELLS) $(CORNERS.$*) $(THREADS))

# The stage before fill is the route, or a level's ECO stage after it.
$(BUILD)/%/final.odb: $(BUILD)/%/8_final.stamp
	$(call logged,$(call stage_env,$*) FINAL_FROM=$(or $(FINAL_FROM.$*),7_route) \
	  $(call LAYOUT,flow/common/final.tcl),$(@D)/logs/8_final.log)

# GDS, merged by KLayout from the final DEF and the cells' own layouts
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/common/gds.py
	$(call logged,klayout -zz -r flow/common/gds.py -rd design=$* -rd def_file=$(@D)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd layer_map=$(PLATFORM)/KLayout/asap7.lyt -rd gds_file=$@,$(@D)/logs/8_gds.log)

# ----------------------------------------------------------------------
# Hand-off views of a level
# ----------------------------------------------------------------------

# The level above places a level by its abstract and times it by its
# Liberty at SS, TT and FF, each written in a session of its own.
VIEW_CORNERS := ss tt ff
corner_name.ss := slow
corner_name.tt := typical
corner_name.ff := fast

views_of = $(addprefix $(BUILD)/$(1)/views/$(1),.lef .v \
             $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

# Constraints of every mode, the flow's own included, as the timer reads
# them on the final layout
mode_sdcs_of = $(foreach mode,$(MODES.$(1)),$(BUILD)/$(1)/views/$(1).$(mode).sdc)
level_constraints = $(wildcard constraints/$(1).sdc constraints/$(1).*.sdc)

# The view sessions keep to fewer threads than the stages. The value is
# private, because the stamps of the stages behind the views hold THREADS
# and would otherwise change.
VIEW_THREADS := 4

define level_views
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v &: \
  $(BUILD)/$(1)/final.odb flow/common/abstract.tcl $(call level_constraints,$(1))
	$$(call logged,$$(call stage_env,$(1)) $$(call LAYOUT,flow/common/abstract.tcl),$(BUILD)/$(1)/logs/9_abstract.log)

$(BUILD)/$(1)/views/$(1).%.sdc: $(BUILD)/$(1)/final.odb flow/common/abstract.tcl $(call level_constraints,$(1))
	$$(call logged,$$(call stage_env,$(1)) CORNERS="slow typical fast" VIEW_MODE=$$* \
	  $$(call LAYOUT,flow/common/abstract.tcl),$(BUILD)/$(1)/logs/9_sdc_$$*.log)

$(BUILD)/$(1)/views/$(1)_%.lib $(BUILD)/$(1)/views/$(1)_%.spef: \
  $(BUILD)/$(1)/final.odb flow/common/timing_view.tcl $(call level_constraints,$(1))
	$$(call logged,$$(call stage_env,$(1)) CORNERS=$$(corner_name.$$*) VIEW_CORNER=$$* \
	  $$(call LAYOUT,flow/common/timing_view.tcl),$(BUILD)/$(1)/logs/9_view_$$*.log)

$(call views_of,$(1)) $(call mode_sdcs_of,$(1)): private THREADS := $(VIEW_THREADS)
endef

# Timing of a stage in each mode, one session a mode. The stem is
# LEVEL/STAGE, such as pf_slice/5_cts.
$(BUILD)/%.timing.rpt: $(BUILD)/%.odb flow/common/report.tcl flow/common/stage_timing.tcl \
  $$(wildcard constraints/$$(*D).*sdc)
	@for mode in $(MODES.$(*D)); do \
	  echo "run: $(*F).$$mode"; \
	  $(call stage_env,$(*D)) STAGE=$(*F) MODE=$$mode $(call LAYOUT,flow/common/report.tcl) \
	    > $(@D)/logs/$(*F).$$mode.log 2>&1 || { tail -25 $(@D)/logs/$(*F).$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES.$(*D)),$(@D)/reports/$(*F).$(mode).summary) > $@

# Trial global route of the placed level, for its congestion
$(BUILD)/%/reports/4_place.congestion.rpt: $(BUILD)/%/4_place.odb flow/common/congestion.tcl
	@rm -f $@
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/congestion.tcl),$(BUILD)/$*/logs/4_place.congestion.log)

# Picture of the placed level, drawn by OpenROAD from the DEF at a scale
# fine enough to show the cells, then reduced for the documents.
$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.odb flow/common/image.tcl
	$(call logged,LEVEL=$* DEF_FILE=$(@D)/4_place.def IMAGE=$(@D)/4_place.full.png IMAGE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image.tcl,$(@D)/logs/4_place.image.log)
	magick $(@D)/4_place.full.png -resize 900x900 -colors 32 $@

doc/images/%_placed.png: $(BUILD)/%/4_place.png
	@mkdir -p $(@D)
	cp $< $@

# Picture of the routed level, without the fill, in the same way
$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/common/image.tcl
	$(call logged,LEVEL=$* DEF_FILE=$(@D)/7_route.def IMAGE=$(@D)/final.full.png IMAGE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image.tcl,$(@D)/logs/final.image.log)
	magick $(@D)/final.full.png -resize 900x900 -colors 32 $@

doc/images/%_routed.png: $(BUILD)/%/final.png
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),$(level) $(level).synth $(level).floorplan \
          $(level).global_place $(level).place $(level).timing $(level).congestion \
          $(level).image $(level).cts $(level).global_route $(level).route \
          $(level).final $(level).gds)

$(LEVELS:%=%.synth):        %.synth:        $(BUILD)/%/1_synth.v
$(LEVELS:%=%.floorplan):    %.floorplan:    $(BUILD)/%/2_floorplan.odb
$(LEVELS:%=%.global_place): %.global_place: $(BUILD)/%/3_global_place.odb
$(LEVELS:%=%.place):        %.place:        $(BUILD)/%/4_place.odb
$(LEVELS:%=%.timing):       %.timing:       $(BUILD)/%/4_place.timing.rpt
$(LEVELS:%=%.congestion):   %.congestion:   $(BUILD)/%/reports/4_place.congestion.rpt
$(LEVELS:%=%.image):        %.image:        doc/images/%_placed.png
$(LEVELS:%=%.cts):          %.cts:          $(BUILD)/%/5_cts.timing.rpt
$(LEVELS:%=%.global_route): %.global_route: $(BUILD)/%/6_global_route.timing.rpt
$(LEVELS:%=%.route):        %.route:        $(BUILD)/%/7_route.timing.rpt
$(LEVELS:%=%.final):        %.final:        $(BUILD)/%/final.timing.rpt
$(LEVELS:%=%.gds):          %.gds:          $(BUILD)/%/final.gds doc/images/%_routed.png
$(LEVELS):                  %:              %.timing %.congestion %.image %.route

# Stage outputs are kept, however they were reached.
.SECONDARY:
.DELETE_ON_ERROR:

FORCE:

# ----------------------------------------------------------------------
# Other parts of the build
# ----------------------------------------------------------------------

-include protocol/model.mk
-include tb/Makefile.slice.mk
-include tb/Makefile.top.mk
-include flow/pf_top/pf_top.mk
-include scripts/check_floorplan.mk

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# The slice hands its views to the top, and the top its own to the die.
HANDOFF_LEVELS ?= pf_slice pf_top
HANDOFF        := $(BUILD)/handoff

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_views,$(level))))

.PHONY: handoff $(HANDOFF_LEVELS:%=%.views)

$(HANDOFF_LEVELS:%=%.views): %.views: $$(call views_of,$$*)

# The hand-off folder holds a copy of each view with a first line that
# names its target and script, in the comment of its format. GDS has no
# comment, so the manifest in the integration notes names its source.
handoff_files = $(HANDOFF)/$(1)/$(1).gds \
                $(patsubst $(BUILD)/$(1)/views/%,$(HANDOFF)/$(1)/%,$(call views_of,$(1)) $(call mode_sdcs_of,$(1)))

hash := \#
view_script  = $(if $(filter %.lib %.spef,$(1)),flow/common/timing_view.tcl,flow/common/abstract.tcl)
view_note    = $(notdir $(1)), written by make handoff ($(call view_script,$(1))) from $(BUILD)/$(2)/final.odb
comment_line = $(if $(filter %.lef %.sdc,$(1)),$(hash) $(2),$(if $(filter %.lib,$(1)),/* $(2) */,// $(2)))

define level_handoff
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	{ echo '$$(call comment_line,$$@,$$(call view_note,$$@,$(1)))'; cat $$<; } > $$@.new
	mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_handoff,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

$(HANDOFF)/sha256sums.txt: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > $(@F)

handoff: $(HANDOFF)/sha256sums.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

include scripts/check_views.mk

# ----------------------------------------------------------------------
# Checks and continuous integration
# ----------------------------------------------------------------------

include tools/equivalence.mk
include tools/scan_shift.mk
include tools/four_state.mk
include scripts/check_flow_results.mk
include scripts/flat_timing.mk
include scripts/timing_correlation.mk
include signoff.mk
include ci.mk
