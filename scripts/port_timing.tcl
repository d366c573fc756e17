# ----------------------------------------------------------------------
# port_timing.tcl    Routed timing of chosen ports at one corner
# ----------------------------------------------------------------------

source flow/common/setup.tcl

if {[llength $corners] != 1} {
    error "port timing: load one corner, not $corners"
}

# Constraints and parasitics as the timing view read them: no driving
# cell, and the extraction that was handed off with the view.
rename set_driving_cell set_driving_cell_of_kit
proc set_driving_cell {args} {}
open_stage final $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_kit set_driving_cell

if {![file exists $::env(PORT_SPEF)]} {
    error "port timing: no parasitics $::env(PORT_SPEF)"
}
read_spef $::env(PORT_SPEF)

# A Liberty arc holds no uncertainty and counts from the edge at the clock
# port. Every port budget is removed, so that the paths to an output start
# at registers alone, and the chosen inputs get 0 ps against clk, so that
# their slack reads as an arc.
set period [get_property [get_clocks clk] period]
unset_clock_uncertainty -setup [all_clocks]
unset_clock_uncertainty -hold [all_clocks]

set inputs  [get_ports $::env(PORT_INPUTS)]
set outputs [get_ports $::env(PORT_OUTPUTS)]
if {[llength $inputs] != [llength $::env(PORT_INPUTS)] || [llength $outputs] != [llength $::env(PORT_OUTPUTS)]} {
    error "port timing: not every port of $::env(PORT_INPUTS) $::env(PORT_OUTPUTS) is in $level"
}
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
}
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

proc worst_path {direction port side} {
    set path [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} {
        error "port timing: no $side path $direction [get_full_name $port]"
    }
    if {$direction eq "to" && [get_property [get_property $path startpoint] is_port]} {
        error "port timing: the $side path to [get_full_name $port] starts at a port"
    }
    return $path
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set figures [open $::env(PORT_FIGURES) w]
puts $figures "level $level corner [dict get {slow ss typical tt fast ff} $corners] period [format %.1f $period]"

# Setup at the port is the period less the slack, hold the negated slack.
foreach port $inputs {
    set setup [expr {$period - [get_property [worst_path from $port max] slack]}]
    set hold  [expr {-[get_property [worst_path from $port min] slack]}]
    puts $figures [format "input %s setup %.2f hold %.2f" [get_full_name $port] $setup $hold]
}

# Clock to output is the arrival at the port, latest and earliest.
foreach port $outputs {
    set late  [get_property [lindex [get_property [worst_path to $port max] points] end] arrival]
    set early [get_property [lindex [get_property [worst_path to $port min] points] end] arrival]
    puts $figures [format "output %s max %.2f min %.2f" [get_full_name $port] $late $early]
}
close $figures
