# ----------------------------------------------------------------------
# final.tcl    Stage 8: fill, final database, DEF and netlist
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage $::env(FINAL_FROM) $::env(SDC_FILE)
run_hook final

# Plain fillers only, because decap cells added after routing can break
# the spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

report_figures final
report_clock_figures final
report_cell_usage > $reports/final.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/final.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
