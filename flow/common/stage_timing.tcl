# ----------------------------------------------------------------------
# stage_timing.tcl    Stage opened for its timing reports
# ----------------------------------------------------------------------

# The values below serve the reports alone. They stay out of the levels'
# settings, which every layout stage hashes.

# The flow's extraction reads about a fifth less coupling than sign-off's
# over the top (run R28). Paths over the top's 295 um
# crossing nets on M7 read up to 27 ps faster than sign-off (run R25), so
# late wires count the coupling of every net with such a run twice. On
# R25 a factor of 1.5 left 7.5 ps of that, and on R28 1.75 left 3.9 ps.
# EXTRACT_OPTIONS is not used here, because its -for_timing leaves the
# written SPEF without coupling, and the factor would then do nothing.
set long_run_length     100     ;# um of one straight wire
set long_run_coupling   2.0     ;# late factor on the coupling of such nets

# At the rules' full depth of surroundings the flow reads nets under 10 fF
# 7 to 18% over sign-off's capacitance, which made hold at FF up to 4 ps
# better than sign-off's. With one layer of surroundings the nets read
# within 7% of sign-off, so early wires are extracted that way.
set early_context_depth 1       ;# metal layers

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------

# Routed wires are read ahead of the constraints. The port budgets count
# from the register nearest the mean clock arrival (at_mean_arrival), and
# constraints read first chose it on bare wires. On the top of run R25
# that register was clocked 11.8 ps ahead of sign-off's choice, and every
# port path read that much better. Stages on estimated wires keep the
# constraints first.
proc open_timed_stage {stage sdc} {
    read_db $::build_dir/$stage.odb
    set built [odb::dbIntProperty_find [block] clock_tree_built]
    set ::clock_tree_built [expr {$built ne "NULL" && [$built getValue]}]
    set_kit_parasitics
    set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

    set files {}
    if {[routed]} {
        set files [extract_routed_wires $stage]
        read_routed_wires $files
    }

    read_sdc $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    } else {
        set_clock_transition $::clock_slew_estimate [all_clocks]
    }

    # Routed wires are read again, as sign-off does: a net that the
    # constraints' clock query has reduced keeps that model, which a later
    # load or driver in the constraints would not reach.
    if {[dict size $files]} {
        read_routed_wires $files
        file delete {*}[dict values $files]
    } elseif {[globally_routed]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------

# Nets with a straight wire of at least the long run's length
proc long_run_nets {} {
    set limit [to_dbu $::long_run_length]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set nets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [$shape getLength] >= $limit} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return $nets
}

# Late, long-run and early SPEF files of the stage, by role. The files
# are named by process, so that reports of one stage may run side by side.
proc extract_routed_wires {stage} {
    set rules $::env(PLATFORM)/rcx_patterns.rules
    set prefix $::reports/$stage.[pid]
    set files [dict create late $prefix.late.spef early $prefix.early.spef]

    extract_parasitics -ext_model_file $rules
    write_spef [dict get $files late]
    set long [long_run_nets]
    puts "stage_timing: [llength $long] nets with a straight wire of $::long_run_length um or more"
    if {[llength $long]} {
        set found [get_nets $long]
        if {[llength $found] != [llength $long]} {
            error "stage_timing: [llength $found] of [llength $long] long nets found by name"
        }
        dict set files long $prefix.long.spef
        write_spef -nets $found [dict get $files long]
    }

    extract_parasitics -ext_model_file $rules -context_depth $::early_context_depth
    write_spef [dict get $files early]
    return $files
}

proc read_routed_wires {files} {
    read_spef -max [dict get $files late]
    read_spef -min [dict get $files early]
    if {[dict exists $files long]} {
        read_spef -max -coupling_reduction_factor $::long_run_coupling [dict get $files long]
    }
}
