# ----------------------------------------------------------------------
# global_route.tcl    Stage 6: global route, repair on its wires
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 5_cts $::env(SDC_FILE)
run_hook global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Without -allow_congestion an overflow stops the stage, so that detailed
# routing only ever starts from a clean global route.
global_route -congestion_report_file $reports/6_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_figures 6_global_route.first

# ----------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------

# Only the nets that the repair touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [[block] getInsts]]
# Hold repair keeps the setup margin too, so that routing has it to spend.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set hold_cells [expr {[llength [[block] getInsts]] - $before_hold}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_global_route.congestion.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

if {$antenna_diode ne ""} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
}
set antennas [check_antennas -report_file $reports/6_global_route.antenna.rpt]

check_placement -verbose
save_stage 6_global_route

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing

report_figures 6_global_route [list hold_cells $hold_cells antenna_violations $antennas]
report_clock_figures 6_global_route
report_cell_usage > $reports/6_global_route.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/6_global_route.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/6_global_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_global_route.electrical.rpt
