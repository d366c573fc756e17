# ----------------------------------------------------------------------
# figures.tcl    Stage figures of cells, slack, clock tree and routing
# ----------------------------------------------------------------------

# Figures of the level as it stands, one "name value" a line, written to
# the stage's summary and printed. Extra figures of the stage may follow.
proc report_figures {stage {extra {}}} {
    set block [block]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

    set cells 0
    set slvt 0
    set taps 0
    set macros 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }

    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]

    set figures [list \
        cells            $cells \
        taps             $taps \
        macros           $macros \
        slvt_share_pct   [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        cell_area_um2    [format %.0f $cell_area] \
        macro_area_um2   [format %.0f $macro_area] \
        utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        core_um          [format "%.3fx%.3f" [to_microns [$core dx]] [to_microns [$core dy]]] \
        die_um           [format "%.3fx%.3f" [to_microns [$die dx]] [to_microns [$die dy]]]]

    if {[llength [all_clocks]]} {
        lappend figures \
            setup_wns_ps [format %.1f [worst_slack -max]] \
            setup_tns_ps [format %.0f [total_negative_slack -max]] \
            hold_wns_ps  [format %.1f [worst_slack -min]]
        if {[llength $::corners] > 1} {
            foreach corner $::corners {
                lappend figures \
                    setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]] \
                    hold_wns_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]] \
                    hold_tns_${corner}_ps  [format %.0f [total_negative_slack -min -corner $corner]]
            }
        }
    }

    lappend figures \
        illegal_macros          [illegal_macros] \
        unconnected_supply_pins [unconnected_supply_pins]
    if {[routed]} {
        lappend figures unrouted_nets [unrouted_nets]
    }

    write_figures $stage.figures [concat $figures $extra]
}

# Macros that are not fixed, lie outside the core or overlap another macro
proc illegal_macros {} {
    set core [[block] getCoreArea]
    set macros [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            dict set illegal $inst 1
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                dict set illegal [lindex $macros $first] 1
                dict set illegal [lindex $macros $second] 1
            }
        }
    }
    dict size $illegal
}

# Supply pins of instances that are on no supply net
proc unconnected_supply_pins {} {
    set count 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr count
            }
        }
    }
    return $count
}

# Signal nets of two pins or more that have no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

proc write_figures {name figures} {
    set file [open $::reports/$name w]
    foreach {figure value} $figures {
        puts $file "$figure $value"
        puts "figure: [file rootname $name] $figure $value"
    }
    close $file
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock latency of a pin at one corner, midway between its early and late
# rising arrivals, or nothing if no rising clock edge reaches it.
proc clock_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# Insertion delay and spread of the registers, the spread of the registers
# on port paths about the mean, and how far ahead of that mean the SRAMs
# are clocked, at each corner.
proc macro_names {} {
    lmap inst [[block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [plain_name $inst] : [continue]}
    }
}

# Clock pins of the registers by cell name, without macros and clock gates
proc register_clock_pins {} {
    set macros [macro_names]
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name ni $macros && ![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            dict set registers $name $pin
        }
    }
    return $registers
}

# Mean clock latency of a list of pins at one corner
proc mean_latency {pins corner} {
    set values {}
    foreach pin $pins {
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

proc report_clock_figures {stage} {
    set macros [macro_names]
    set registers [register_clock_pins]

    set inputs [get_ports -filter "direction == input" [all_inputs -no_clocks]]
    set port_cells [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set port_registers [dict create]
    foreach cell $port_cells {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict set port_registers $name 1
        }
    }

    set figures [list registers [dict size $registers] port_registers [dict size $port_registers]]
    foreach corner $::corners {
        set latencies {}
        dict for {name pin} $registers {
            set latency [clock_latency $pin $corner]
            if {$latency ne ""} {
                dict set latencies $name $latency
            }
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_skew 0.0
        dict for {name latency} $latencies {
            if {[dict exists $port_registers $name]} {
                set port_skew [expr {max($port_skew, abs($latency - $mean))}]
            }
        }
        set sram {}
        foreach macro $macros {
            set pin [get_pins -of_objects [get_cells $macro] -filter "direction == input && is_clock"]
            foreach clock_pin $pin {
                set latency [clock_latency $clock_pin $corner]
                if {$latency ne ""} {
                    lappend sram $latency
                }
            }
        }
        lappend figures \
            insertion_${corner}_ps      [format %.1f $mean] \
            latency_min_${corner}_ps    [format %.1f [tcl::mathfunc::min {*}$values]] \
            latency_max_${corner}_ps    [format %.1f [tcl::mathfunc::max {*}$values]] \
            port_skew_${corner}_ps      [format %.1f $port_skew]
        if {[llength $sram]} {
            set sram_mean [expr {[tcl::mathop::+ {*}$sram] / [llength $sram]}]
            lappend figures \
                sram_advance_${corner}_ps     [format %.1f [expr {$mean - $sram_mean}]] \
                sram_advance_min_${corner}_ps [format %.1f [expr {$mean - [tcl::mathfunc::max {*}$sram]}]]
        }
    }
    write_figures $stage.clock $figures
    report_clock_skew > $::reports/$stage.skew.rpt
    report_clock_latency >> $::reports/$stage.skew.rpt
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Violations that the router's report lists; a missing report is an error.
proc route_violations {report} {
    if {![file exists $report]} {
        error "route: no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
