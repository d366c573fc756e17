# ----------------------------------------------------------------------
# abstract.tcl    Abstract, netlist and constraints of a hardened level
# ----------------------------------------------------------------------

source flow/common/setup.tcl

set views $build_dir/views
file mkdir $views

if {![info exists ::env(VIEW_MODE)]} {
    open_stage final $::env(SDC_FILE)

    # Every layer that the level uses is blocked over its whole area, so
    # the level above routes over it only on higher layers.
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog -remove_cells $fill_cells $views/$level.v
    exit
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# The port budgets name the register whose clock arrival lies nearest the
# mean at every corner loaded. The wires are extracted before the
# constraints are read, so that the choice rests on the routed tree.
set mode $::env(VIEW_MODE)
set sdc [expr {$mode eq "flow" ? $::env(SDC_FILE) : "constraints/$level.$mode.sdc"}]

read_db $build_dir/final.odb
set built [odb::dbIntProperty_find [block] clock_tree_built]
set ::clock_tree_built [expr {$built ne "NULL" && [$built getValue]}]
if {!$::clock_tree_built} {
    error "abstract: the final database of $level has no clock tree"
}
set_kit_parasitics
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $views/$level.$mode.sdc
