# ----------------------------------------------------------------------
# report.tcl    Timing of a placed level in one mode
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

# The flow's own constraints or a sign-off mode's
set mode $::env(MODE)
set sdc [expr {$mode eq "flow" ? $::env(SDC_FILE) : "constraints/$level.$mode.sdc"}]
open_stage 4_place $sdc

# Ideal clock until the tree is built, with an estimated slew at the pins.
set_clock_transition $clock_slew_estimate [all_clocks]
estimate_parasitics -placement

set prefix $reports/4_place.$mode
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end > $prefix.endpoints.rpt
check_setup -verbose > $prefix.check_setup.rpt

set file [open $prefix.summary w]
puts $file [format "%-6s setup WNS %8.1f ps  TNS %10.0f ps  hold WNS %8.1f ps  period %.0f ps" \
    $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [get_property [lindex [all_clocks] 0] period]]
close $file
