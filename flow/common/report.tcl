# ----------------------------------------------------------------------
# report.tcl    Timing of a stage in one mode
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl
source flow/common/stage_timing.tcl

# The flow's own constraints or a sign-off mode's
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set mode $::env(MODE)
set sdc [expr {$mode eq "flow" ? $::env(SDC_FILE) : "constraints/$level.$mode.sdc"}]

# Ideal clock until the tree is built, with an estimated slew at the pins.
# Wires are estimated from the placement or the global routes until they
# are routed, and extracted after.
open_timed_stage $stage $sdc

set prefix $reports/$stage.$mode
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $prefix.endpoints.rpt
check_setup -verbose > $prefix.check_setup.rpt

# One line a corner
set file [open $prefix.summary w]
foreach corner $corners {
    puts $file [format "%-14s %-6s %-5s setup WNS %8.1f ps  TNS %10.0f ps  hold WNS %8.1f ps  TNS %8.0f ps  period %.0f ps" \
        $stage $mode $corner [worst_slack -max {*}[corner_option $corner]] \
        [total_negative_slack -max {*}[corner_option $corner]] \
        [worst_slack -min {*}[corner_option $corner]] [total_negative_slack -min {*}[corner_option $corner]] \
        [get_property [lindex [all_clocks] 0] period]]
}
close $file

# ----------------------------------------------------------------------
# Worst path of each register group
# ----------------------------------------------------------------------

# Endpoints are grouped by register name without bit and entry indices.
# Each line gives the worst path of a group: slack, arrival, cells on the
# path and how much of the arrival is wire.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set endpoint [get_full_name [get_property $path endpoint]]
    regsub -all {\[\d+\]} [regsub {\$.*|/[A-Z]+$} $endpoint ""] {[]} group
    dict incr groups $group
    if {[dict get $groups $group] > 1} continue

    set points [get_property $path points]
    set cells 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $previous direction] eq "output"} {
            set wire [expr {$wire + [get_property $point arrival] - [get_property $last arrival]}]
        }
        if {[get_property $pin direction] eq "output"} {
            incr cells
        }
        set previous $pin
        set last $point
    }
    lappend worst [list $group $slack [get_property [lindex $points end] arrival] $cells $wire \
        [get_full_name [get_property $path startpoint]]]
}

set file [open $prefix.paths w]
puts $file [format "%-48s %6s %8s %8s %6s %7s  %s" group ends slack arrival cells wire startpoint]
foreach entry [expr {[info exists worst] ? $worst : {}}] {
    lassign $entry group slack arrival cells wire start
    puts $file [format "%-48s %6d %8.1f %8.1f %6d %7.1f  %s" \
        $group [dict get $groups $group] $slack $arrival $cells $wire $start]
}
close $file
