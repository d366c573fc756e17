# ----------------------------------------------------------------------
# pf_top.mk    Top-level stages on the slice and PHY views
# ----------------------------------------------------------------------

RTL_LIST.pf_top := $(BUILD)/pf_top/rtl.f
SDC.pf_top      := constraints/pf_top.sdc
MODES.pf_top    := flow func shift

# The top is synthesized from its own list and the wrappers that the
# slice's list shares, without the slice's modules, which stand in as a
# black box by their views.
$(BUILD)/pf_top/rtl.f: rtl/slice.f rtl/top.f
	@mkdir -p $(@D)
	{ grep '^rtl/common/' rtl/slice.f; cat rtl/top.f; } | awk '!seen[$$0]++' > $@

# ----------------------------------------------------------------------
# Views of the hardened slice and the PHY
# ----------------------------------------------------------------------

# The slice's views are written by its own flow from its placed or routed
# database. Each can be pointed elsewhere on make's command line.
SLICE_LEF    ?= $(BUILD)/pf_slice/views/pf_slice.lef
SLICE_LIB_SS ?= $(BUILD)/pf_slice/views/pf_slice_ss.lib
PHY_LEF      ?= views/d2d_phy.lef
PHY_LIB_SS   ?= views/d2d_phy_ss.lib

TOP_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SS) $(PHY_LEF) $(PHY_LIB_SS)

# Liberty and LEF of the black boxes join the kit's for every top stage.
$(BUILD)/pf_top/%: LIBERTY_SS += $(SLICE_LIB_SS) $(PHY_LIB_SS)
$(BUILD)/pf_top/%: MACRO_LEFS += $(SLICE_LEF) $(PHY_LEF)

# A new view, or a change of the constraints that the flow's file
# sources, redoes synthesis and the floorplan, by content.
$(BUILD)/pf_top/1_synth.stamp:     $(SLICE_LIB_SS) $(PHY_LIB_SS) constraints/pf_top.common.sdc
$(BUILD)/pf_top/2_floorplan.stamp: $(TOP_VIEWS) constraints/pf_top.common.sdc

# ----------------------------------------------------------------------
# Stages of the top's own
# ----------------------------------------------------------------------

# The top stitches its own chains from scan_in[16] on, since the slices'
# chains 0 to 15 are joined in the RTL, so its global placement runs the
# level's script in place of the common one.
$(BUILD)/pf_top/3_global_place.odb: $(BUILD)/pf_top/3_global_place.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/global_place.tcl),$(@D)/logs/3_global_place.log)

# First global route, for overflow in the spine, the channels and the
# north margin
$(BUILD)/pf_top/5_global_route.stamp: $(BUILD)/pf_top/4_place.odb FORCE
	$(call stamp,$(@D)/4_place.def $(COMMON_SCRIPTS) $(call level_scripts,pf_top),$(THREADS))

$(BUILD)/pf_top/5_global_route.odb: $(BUILD)/pf_top/5_global_route.stamp
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/global_route.tcl),$(@D)/logs/5_global_route.log)

# Static IR drop of the placed top from the assumed bumps
$(BUILD)/pf_top/4_place.ir.rpt: $(BUILD)/pf_top/4_place.odb flow/pf_top/ir.tcl flow/pf_top/bumps.tcl flow/pf_top/settings.tcl
	$(call logged,$(call stage_env,pf_top) $(call LAYOUT,flow/pf_top/ir.tcl),$(@D)/logs/4_place.ir.log)
	cp $(@D)/reports/ir.summary $@

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: pf_top pf_top.synth pf_top.floorplan pf_top.global_place pf_top.place \
        pf_top.timing pf_top.image pf_top.global_route pf_top.ir

pf_top.synth:        $(BUILD)/pf_top/1_synth.v
pf_top.floorplan:    $(BUILD)/pf_top/2_floorplan.odb
pf_top.global_place: $(BUILD)/pf_top/3_global_place.odb
pf_top.place:        $(BUILD)/pf_top/4_place.odb
pf_top.timing:       $(BUILD)/pf_top/4_place.timing.rpt
pf_top.image:        doc/images/pf_top_placed.png
pf_top.global_route: $(BUILD)/pf_top/5_global_route.odb
pf_top.ir:           $(BUILD)/pf_top/4_place.ir.rpt
pf_top:              pf_top.timing pf_top.image
