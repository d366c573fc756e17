# ----------------------------------------------------------------------
# ir.tcl    Static IR drop of the top grid from the bumps
# ----------------------------------------------------------------------

# The analysis reads the DEF of a stage, and draws each macro's current
# at one point of each of its supply pin shapes, the point nearest the
# shapes' centre, as sign-off's analysis does.
set level pf_top
source flow/pf_top/settings.tcl

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_place"}]
set reports $::env(BUILD_DIR)/reports

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$stage.def

proc block {} {
    ord::get_db_block
}

proc to_microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

source flow/pf_top/bumps.tcl

# ----------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------

# The kit's figures per square and per cut, which sign-off takes too
foreach {layer ohms} $supply_sheet_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------
# Loads at the typical corner
# ----------------------------------------------------------------------

# The macros take the currents of the requirements at the typical
# corner's supply, a slice its own sign-off run's power when
# IR_SLICE_WATTS gives it. No Liberty is read, so the top's own cells,
# about 3% of the power and mostly in the spine, draw nothing.
set analysed_volts 0.7
if {[info exists ::env(IR_SLICE_WATTS)] && $::env(IR_SLICE_WATTS) ne ""} {
    dict set macro_watts pf_slice $::env(IR_SLICE_WATTS)
}
set scene [sta::cmd_scene]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![dict exists $macro_watts [$master getName]]} {
        error "ir: no power given for macro [$master getName]"
    }
    psm::set_inst_power $inst $scene [dict get $macro_watts [$master getName]]
}

# ----------------------------------------------------------------------
# Feed points and analysis
# ----------------------------------------------------------------------

# The points under the bumps that sign-off is given, each a square of the
# M9 strap's width
set points [bump_feed_points [bump_sites]]
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $analysed_volts : 0.0}]
    set sources $reports/$stage.ir.$net_name.sources
    set file [open $sources w]
    foreach point [dict get $points $net_name] {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $strap_m9(width) $volts]
    }
    close $file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources \
        -voltage_file $reports/$stage.ir.$net_name.voltages.csv -error_file $reports/$stage.ir.$net_name.errors
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

# Drops at the PHY's and the slices' supply pins, from the voltages of
# the instance pins
set phy [lindex [lmap inst [[block] getInsts] { expr {[[$inst getMaster] getName] eq "d2d_phy" ? [plain_name $inst] : [continue]} }] 0]
set slices [lmap inst [[block] getInsts] { expr {[[$inst getMaster] getName] eq "pf_slice" ? [plain_name $inst] : [continue]} }]
if {[llength $slices] != 4} {
    error "ir: [llength $slices] slices found, 4 expected"
}
set file [open $reports/$stage.ir.summary w]
puts $file [format "load PHY %.1f mA  slice %.1f mW  supply %.2f V" \
    [expr {1000 * [dict get $macro_watts d2d_phy] / $analysed_volts}] [expr {1000 * [dict get $macro_watts pf_slice]}] $analysed_volts]
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $analysed_volts : 0.0}]
    set all 0.0
    set at_phy -1.0
    set at_slice -1.0
    set csv [open $reports/$stage.ir.$net_name.voltages.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        set all [expr {max($all, $drop)}]
        set name [string map {\\ ""} [lindex $fields 0]]
        if {$name eq $phy} {
            set at_phy [expr {max($at_phy, $drop)}]
        } elseif {$name in $slices} {
            set at_slice [expr {max($at_slice, $drop)}]
        }
    }
    close $csv
    if {$at_phy < 0} {
        error "ir: no supply pin of $phy in the $net_name voltages"
    }
    if {$at_slice < 0} {
        error "ir: no supply pin of a slice in the $net_name voltages"
    }
    puts $file [format "%-4s worst %6.2f mV (%.2f%%)  at the PHY %6.2f mV (%.2f%%)  at the slices %6.2f mV (%.2f%%)" $net_name \
        [expr {1000 * $all}] [expr {100 * $all / $analysed_volts}] \
        [expr {1000 * $at_phy}] [expr {100 * $at_phy / $analysed_volts}] \
        [expr {1000 * $at_slice}] [expr {100 * $at_slice / $analysed_volts}]]
}
close $file
puts [read [set summary [open $reports/$stage.ir.summary]]]
close $summary
