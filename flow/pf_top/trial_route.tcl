# ----------------------------------------------------------------------
# trial_route.tcl    Trial global route of the placed top
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 4_place $::env(SDC_FILE)
run_hook global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Overflow is reported, not refused, because this run judges the spine,
# the channels and the north margin before the clock tree exists.
global_route -allow_congestion -verbose \
    -congestion_report_file $reports/5_trial_route.congestion.rpt

save_stage 5_trial_route

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set_clock_transition $clock_slew_estimate [all_clocks]
estimate_parasitics -global_routing
report_figures 5_trial_route
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full > $reports/5_trial_route.setup.rpt
