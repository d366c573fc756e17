# ----------------------------------------------------------------------
# place.tcl    Top repair and detailed placement on routed estimates
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 3_global_place $::env(SDC_FILE)
run_hook place

# Ideal clock until the tree is built, with an estimated slew at the pins.
set_clock_transition $clock_slew_estimate [all_clocks]

estimate_parasitics -placement
repair_design

detailed_placement

# ----------------------------------------------------------------------
# Setup repair on a global route
# ----------------------------------------------------------------------

# The top's long nets run on M5 to M7, over the slices on M7 alone, and
# the placement estimate prices them at the kit's mix of all layers, a
# third slower. Setup is therefore repaired on the wires of a global
# route, which the stage keeps, so that its reports read them too.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/4_place.congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
improve_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/4_place.congestion.rpt
check_placement -verbose

save_stage 4_place

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing

report_figures 4_place
report_cell_usage > $reports/4_place.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/4_place.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full > $reports/4_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.rpt
