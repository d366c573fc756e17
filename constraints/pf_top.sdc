# ----------------------------------------------------------------------
# pf_top.sdc    Top constraints for the implementation flow
# ----------------------------------------------------------------------

# scan_en and test_mode are left free here, so that the clock gates pass
# edges in the timer and shift paths get hold repair. The sign-off modes
# hold both by case analysis.
source constraints/pf_top.common.sdc

# scan_en and test_mode change only between tests, under the 10 ns shift
# clock, and each sign-off mode holds both constant. Their own paths are
# therefore not timed here, while the edges through the clock gates and
# the shift paths they enable still are.
set_false_path -from [get_ports {scan_en test_mode}]
