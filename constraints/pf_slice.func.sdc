# ----------------------------------------------------------------------
# pf_slice.func.sdc    Slice constraints, functional mode
# ----------------------------------------------------------------------

# Scan shift is off in functional operation. The case analysis comes ahead
# of the port budgets, which count from the clock arrival that it leaves.
set_case_analysis 0 [get_ports scan_en]

source constraints/pf_slice.sdc
