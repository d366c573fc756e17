# ----------------------------------------------------------------------
# eco.tcl    Clock ECO on the routed top for the lower slices
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 7_route $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Lower slices' clock branches
# ----------------------------------------------------------------------

# The lower slices' mesh ports cross the upper slices on M7, and after
# routing their outputs had less slack than their inputs (-9.4 against
# +48 ps in run R5). Their branch buffers are taken off the slices' common
# root buffer and driven from its input, so that those two slices are
# clocked one buffer earlier than the upper ones.
set slice_insts [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq "pf_slice" ? $inst : [continue]}
}]
set lower_slices {}
foreach slice $slice_insts {
    set box [$slice getBBox]
    foreach other $slice_insts {
        set other_box [$other getBBox]
        if {[$other_box yMin] > [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            lappend lower_slices $slice
        }
    }
}
if {[llength $lower_slices] != 2} {
    error "eco: [llength $lower_slices] lower slices found, 2 expected"
}

set root [[block] findInst slice_clock_root]
if {$root eq "NULL"} {
    error "eco: no instance slice_clock_root"
}
set root_input  [[$root findITerm A] getNet]
set root_output [[$root findITerm Y] getNet]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# The branch of a slice is the chain of buffers from its clock pin back
# to the root's output net.
set moved {}
foreach slice $lower_slices {
    set net [[$slice findITerm clk] getNet]
    while 1 {
        set buffer [net_driver $net]
        set input [$buffer findITerm A]
        if {[$input getNet] eq $root_output} break
        if {$buffer eq $root} {
            error "eco: [plain_name $slice] is clocked from the root itself"
        }
        set net [$input getNet]
    }
    $input disconnect
    $input connect $root_input
    lappend moved $buffer
    puts "eco: [plain_name $slice] branch [plain_name $buffer] moved to [$root_input getName]"
}

# Without the root buffer the branches come some 60 ps earlier, which the
# lower slices' inputs can't spare, so one delay cell beside each branch
# buffer takes back part of it.
set before [[block] getInsts]
foreach buffer $moved {
    set name eco_[plain_name $buffer]_delay
    set box [$buffer getBBox]
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [plain_name $buffer]/A] \
        -location [list [to_microns [$box xMin]] [to_microns [$box yMin]]] -buffer_name $name -net_name $name
}
set added [lmap inst [[block] getInsts] { expr {$inst in $before ? [continue] : $inst} }]
if {[llength $added] != [llength $moved]} {
    error "eco: [llength $added] delay cells added for [llength $moved] branches"
}

# Only the new cells are legalized.
set locked {}
foreach inst [[block] getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set changed [list $root_input $root_output]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend changed [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco.congestion.rpt
detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1

save_stage 7_eco

set violations [route_violations $reports/7_eco.drc.rpt]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

report_figures 7_eco [list route_violations $violations eco_moved_branches [llength $moved]]
report_clock_figures 7_eco
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/7_eco.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/7_eco.hold.rpt
