# ----------------------------------------------------------------------
# ir.tcl    Static IR drop of the top grid from the bumps
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/pf_top/bumps.tcl

open_stage 4_place $::env(SDC_FILE)

# The kit gives M8 and M9 no resistance, which stops the analysis, so
# both take the figure that sign-off uses.
set_layer_rc -layer M8 -resistance $supply_resistance_m8_m9
set_layer_rc -layer M9 -resistance $supply_resistance_m8_m9

# ----------------------------------------------------------------------
# Loads at the typical corner
# ----------------------------------------------------------------------

# The macros' views carry no power, so each takes the current of the
# requirements at the typical corner's supply. The slice's figure is an
# estimate until its own run gives one.
set analysed_volts 0.7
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
    set sources $reports/ir.$net_name.sources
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
        -voltage_file $reports/ir.$net_name.voltages.csv -error_file $reports/ir.$net_name.errors
}

# Drop at the PHY's supply pins, from the voltages of the instance pins
set phy [lindex [lmap inst [[block] getInsts] { expr {[[$inst getMaster] getName] eq "d2d_phy" ? [plain_name $inst] : [continue]} }] 0]
set file [open $reports/ir.summary w]
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $analysed_volts : 0.0}]
    set all 0.0
    set at_phy -1.0
    set csv [open $reports/ir.$net_name.voltages.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        set all [expr {max($all, $drop)}]
        if {[string map {\\ ""} [lindex $fields 0]] eq $phy} {
            set at_phy [expr {max($at_phy, $drop)}]
        }
    }
    close $csv
    if {$at_phy < 0} {
        error "ir: no supply pin of $phy in the $net_name voltages"
    }
    puts $file [format "%-4s worst %6.2f mV (%.2f%%)  at the PHY %6.2f mV (%.2f%%)" $net_name \
        [expr {1000 * $all}] [expr {100 * $all / $analysed_volts}] \
        [expr {1000 * $at_phy}] [expr {100 * $at_phy / $analysed_volts}]]
}
close $file
puts [read [set summary [open $reports/ir.summary]]]
close $summary
