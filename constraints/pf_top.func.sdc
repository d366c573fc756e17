# ----------------------------------------------------------------------
# pf_top.func.sdc    Top constraints, functional mode
# ----------------------------------------------------------------------

# Scan shift and test mode are off in functional operation. The case
# analysis comes ahead of the port budgets, which count from the clock
# arrival that it leaves.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/pf_top.common.sdc

# The second stage of each reset synchronizer absorbs an arrival in any
# cycle, so the resets' hold is not checked in functional operation.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
