# ----------------------------------------------------------------------
# place.tcl    Stage 4: electrical repair and detailed placement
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

# Setup repair on the placement estimate, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

report_figures 4_place
report_cell_usage > $reports/4_place.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/4_place.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full > $reports/4_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.rpt
