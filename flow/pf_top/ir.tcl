# ----------------------------------------------------------------------
# ir.tcl    Static IR drop of the top grid from the bumps
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/pf_top/bumps.tcl

# The placed top for an estimate, the final database for the check
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_place"}]
open_stage $stage $::env(SDC_FILE)

# The kit gives M8 and M9 no resistance, which stops the analysis, so
# both take the figure that sign-off uses.
set_layer_rc -layer M8 -resistance $supply_resistance_m8_m9
set_layer_rc -layer M9 -resistance $supply_resistance_m8_m9

# ----------------------------------------------------------------------
# Loads at the typical corner
# ----------------------------------------------------------------------

# The macros' views carry no power, so each takes the current of the
# requirements at the typical corner's supply. A slice takes its own
# sign-off run's power when IR_SLICE_WATTS gives it, else the estimate.
set analysed_volts 0.7
if {[info exists ::env(IR_SLICE_WATTS)] && $::env(IR_SLICE_WATTS) ne ""} {
    dict set macro_watts pf_slice $::env(IR_SLICE_WATTS)
}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
}

# ----------------------------------------------------------------------
# Sources and analysis
# ----------------------------------------------------------------------

set worst {}
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $analysed_volts : 0.0}]
    set sources $reports/$stage.ir.$net_name.sources
    set file [open $sources w]
    foreach site [bump_sites] {
        lassign $site net x y
        if {$net eq $net_name} {
            puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
        }
    }
    close $file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources \
        -voltage_file $reports/$stage.ir.$net_name.voltages.csv -error_file $reports/$stage.ir.$net_name.errors
}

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
