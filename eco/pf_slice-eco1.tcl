# ----------------------------------------------------------------------
# pf_slice-eco1.tcl    Functional ECO on the routed slice of release 1.0
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_parasitics
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

source $::env(ECO_PATCH)

# Slack in ps that the new cells are sized for at SS, over the flow's
# margin of none, because their wires are still estimates then.
set eco_setup_margin 20

set block [block]
set db [ord::get_db]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} {
                return 0
            }
        }
    }
    expr {$outputs > 0}
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match {*DFF*} [$master getName]] ||
          [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]}
}

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------

# The changed loads lie together, and of several equal nets of the
# database the one whose driver is nearest them feeds the new cells.
set changed_loads {}
foreach item $patch_rewire {
    lassign $item kind name pin reference
    if {$kind eq "pin"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no register $name"
        }
        lappend changed_loads $inst
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend changed_loads [$iterm getInst]
            }
        }
    }
}
set center_x 0
set center_y 0
foreach inst $changed_loads {
    lassign [$inst getLocation] x y
    set center_x [expr {$center_x + $x / double([llength $changed_loads])}]
    set center_y [expr {$center_y + $y / double([llength $changed_loads])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc resolve {reference} {
    set kind [lindex $reference 0]
    set names [lrange $reference 1 end]
    if {$kind eq "new"} {
        set net [[block] findNet [lindex $names 0]]
    } else {
        set net NULL
        set best Inf
        foreach name $names {
            set candidate [[block] findNet $name]
            if {$candidate eq "NULL"} {
                error "eco: no net $name in the database"
            }
            set driver [net_driver $candidate]
            if {$driver eq "NULL"} {
                set distance 1e12
            } else {
                lassign [$driver getLocation] x y
                set distance [expr {abs($x - $::center_x) + abs($y - $::center_y)}]
            }
            if {$distance < $best} {
                set best $distance
                set net $candidate
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco: reference $reference names no net"
    }
    return $net
}

foreach name $patch_nets {
    odb::dbNet_create $block $name
}

set added {}
set touched {}
foreach item $patch_cells {
    lassign $item name master_name source pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        set net [resolve $reference]
        $iterm connect $net
        lappend touched [$net getName]
    }
}

# ----------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------

# A register's D pin, or every load of a net, moves to the new function.
set old_d_nets {}
foreach item $patch_rewire {
    lassign $item kind name pin reference
    set net [resolve $reference]
    lappend touched [$net getName]
    if {$kind eq "pin"} {
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend old_d_nets [[$iterm getNet] getName]
        }
        $iterm disconnect
        $iterm connect $net
    } else {
        set old_net [$block findNet $name]
        if {[llength [$old_net getBTerms]]} {
            error "eco: net $name reaches a port"
        }
        lappend old_d_nets $name
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}

# ----------------------------------------------------------------------
# Sweep of the logic that nothing reads any more
# ----------------------------------------------------------------------

# Starting from the drivers of the registers' old D nets, a cell that
# drives nothing now goes, and the drivers of its inputs are looked at next.
set removed_names {}
proc driver_name {net_name} {
    set driver [net_driver [[block] findNet $net_name]]
    expr {$driver eq "NULL" ? "" : [$driver getName]}
}

set work {}
foreach net_name $old_d_nets {
    lappend work [driver_name $net_name]
}
while {[llength $work]} {
    set inst [$block findInst [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$inst eq "NULL"} continue
    if {$inst in $added || [sequential $inst] || ![drives_nothing $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend touched [$net getName]
        if {[$iterm isInputSignal]} {
            lappend inputs [$net getName]
        }
    }
    lappend removed_names [plain_name $inst]
    odb::dbInst_destroy $inst
    foreach net_name $inputs {
        lappend work [driver_name $net_name]
    }
}

set destroyed_nets 0
foreach net_name [lsort -unique [concat $touched $old_d_nets]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr destroyed_nets
    }
}
puts "eco: [llength $added] cells added, [llength $removed_names] removed, $destroyed_nets nets removed"

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, new
# cells counting from the second round on, and only the new cells are
# then legalized.
set placed {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {$other_inst in $added && $other_inst ni $placed} continue
                lassign [$other_inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            $inst setPlacementStatus PLACED
            if {$inst ni $placed} {
                lappend placed $inst
            }
        }
    }
}
if {[llength $placed] != [llength $added]} {
    error "eco: [expr {[llength $added] - [llength $placed]}] new cells have no placed neighbour"
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}

proc legalize_new {} {
    foreach inst $::locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize_new
global_connect

# Guides for the changed nets, old wires taken off first
proc route_globally {nets} {
    global_route -start_incremental
    foreach net_name [lsort -unique $nets] {
        set net [[block] findNet $net_name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/7_eco1.congestion.rpt
}

set_routing_layers -signal $signal_layers -clock $clock_layers
route_globally $touched

# ----------------------------------------------------------------------
# Sizing of the new cells
# ----------------------------------------------------------------------

# The new cells come with synthesis' sizes. Only they and the nets that
# they drive may change here.
estimate_parasitics -global_routing
set added_names [lmap inst $added { plain_name $inst }]
set driven {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend driven [[$iterm getNet] getName]
        }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $added_names]
unset_dont_touch [get_nets $driven]
report_worst_slack -max
repair_timing -setup -setup_margin $eco_setup_margin -verbose
report_worst_slack -max
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Buffers that the repair added are new cells too.
set known [concat $added $locked]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $known} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
}
legalize_new
global_connect

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

route_globally $touched
set rerouted [lsort -unique $touched]
detailed_route -output_drc $reports/7_eco1.drc.rpt -droute_end_iter $route_iterations -verbose 1

save_stage 7_eco1

# ----------------------------------------------------------------------
# Record and reports
# ----------------------------------------------------------------------

set record [open $reports/7_eco1.change.rpt w]
puts $record "cells_added    [llength $added]"
puts $record "cells_removed  [llength $removed_names]"
puts $record "nets_removed   $destroyed_nets"
puts $record "nets_rerouted  [llength $rerouted]"
foreach inst $added {
    puts $record "added    [plain_name $inst] [[$inst getMaster] getName]"
}
foreach name $removed_names {
    puts $record "removed  $name"
}
foreach name $rerouted {
    puts $record "rerouted $name"
}
close $record

set violations [route_violations $reports/7_eco1.drc.rpt]
set antennas [check_antennas -report_file $reports/7_eco1.antenna.rpt]

extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
report_figures 7_eco1 [list route_violations $violations antenna_violations $antennas]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/7_eco1.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/7_eco1.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco1.electrical.rpt

if {$violations} {
    error "eco: $violations router violations left, see $reports/7_eco1.drc.rpt"
}
