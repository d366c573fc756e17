# ----------------------------------------------------------------------
# figures.tcl    Cell counts, flavour share, utilization and slack
# ----------------------------------------------------------------------

# Figures of the level as it stands, one "name value" a line, written to
# the stage's summary and printed.
proc report_figures {stage} {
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
    }

    set file [open $::reports/$stage.figures w]
    foreach {name value} $figures {
        puts $file "$name $value"
        puts "figure: $stage $name $value"
    }
    close $file
}
