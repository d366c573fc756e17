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

export PLATFORM TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS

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

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

.SECONDEXPANSION:

COMMON_SCRIPTS := $(wildcard flow/common/*.tcl)
level_scripts   = $(wildcard flow/$(1)/*.tcl) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# Scripts that each stage of level $(1) reads
floorplan_scripts    = $(addprefix flow/common/,setup.tcl scan.tcl floorplan.tcl) $(call level_scripts,$(1))
global_place_scripts = $(addprefix flow/common/,setup.tcl scan.tcl global_place.tcl) \
                       $(wildcard flow/$(1)/settings.tcl flow/$(1)/global_place.tcl $(LAYOUT_HOOKS)/*.tcl)
place_scripts        = $(addprefix flow/common/,setup.tcl figures.tcl place.tcl) \
                       $(wildcard flow/$(1)/settings.tcl $(LAYOUT_HOOKS)/*.tcl)

# Environment of every stage of level $(1)
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC.$(1)) \
            LIBERTY_SS="$(LIBERTY_SS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# Synthesis
$(BUILD)/%/1_synth.stamp: $(LIBERTY_SS) FORCE
	$(call stamp,$(RTL_LIST.$*) $(call rtl_files,$(RTL_LIST.$*)) $(SDC.$*) tools/synth.tcl \
	  $(filter-out FORCE,$^),$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	$(call logged,LEVEL=$* SYNTH_OUTPUT=$@ RTL_LIST=$(RTL_LIST.$*) SDC_FILE=$(SDC.$*) \
	  SYNTH_LIBERTY="$(LIBERTY_SS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(call SYNTHESIZE,$(@D)/1_synth.run.json),$(@D)/logs/1_synth.log)

# Floorplan: outline, macros, pins, regions, taps, power grid, scan flops
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC.$*) $(call floorplan_scripts,$*),$(DONT_USE_CELLS) $(THREADS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/floorplan.tcl),$(@D)/logs/2_floorplan.log)

# Global placement and scan chains
$(BUILD)/%/3_global_place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$(@D)/2_floorplan.def $(SDC.$*) $(call global_place_scripts,$*),$(THREADS))

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/3_global_place.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/global_place.tcl),$(@D)/logs/3_global_place.log)

# Repair and detailed placement
$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_global_place.odb FORCE
	$(call stamp,$(@D)/3_global_place.def $(SDC.$*) $(call place_scripts,$*),$(THREADS))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(call logged,$(call stage_env,$*) $(call LAYOUT,flow/common/place.tcl),$(@D)/logs/4_place.log)

# Timing of the placed level in each mode, one session a mode
$(BUILD)/%/4_place.timing.rpt: $(BUILD)/%/4_place.odb flow/common/report.tcl $$(wildcard constraints/$$*.*sdc)
	@for mode in $(MODES.$*); do \
	  echo "run: 4_place.$$mode"; \
	  $(call stage_env,$*) MODE=$$mode $(call LAYOUT,flow/common/report.tcl) \
	    > $(@D)/logs/4_place.$$mode.log 2>&1 || { tail -25 $(@D)/logs/4_place.$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(MODES.$*),$(@D)/reports/4_place.$(mode).summary) > $@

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

# ----------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),$(level) $(level).synth $(level).floorplan \
          $(level).global_place $(level).place $(level).timing $(level).congestion \
          $(level).image)

$(LEVELS:%=%.synth):        %.synth:        $(BUILD)/%/1_synth.v
$(LEVELS:%=%.floorplan):    %.floorplan:    $(BUILD)/%/2_floorplan.odb
$(LEVELS:%=%.global_place): %.global_place: $(BUILD)/%/3_global_place.odb
$(LEVELS:%=%.place):        %.place:        $(BUILD)/%/4_place.odb
$(LEVELS:%=%.timing):       %.timing:       $(BUILD)/%/4_place.timing.rpt
$(LEVELS:%=%.congestion):   %.congestion:   $(BUILD)/%/reports/4_place.congestion.rpt
$(LEVELS:%=%.image):        %.image:        doc/images/%_placed.png
$(LEVELS):                  %:              %.timing %.congestion %.image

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
