# ----------------------------------------------------------------------
# detailed_route.tcl    Stage 7: detailed route
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 6_global_route $::env(SDC_FILE)
run_hook detailed_route

detailed_route -output_drc $reports/7_route.drc.rpt -droute_end_iter $route_iterations -verbose 1

# The DEF and database are written before extraction, which drops the
# router's patches.
save_stage 7_route

set violations [route_violations $reports/7_route.drc.rpt]
set antennas [check_antennas -report_file $reports/7_route.antenna.rpt]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

report_figures 7_route [list route_violations $violations antenna_violations $antennas]
report_clock_figures 7_route
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/7_route.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/7_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route.electrical.rpt

if {$violations} {
    error "route: $violations violations left, see $reports/7_route.drc.rpt"
}
