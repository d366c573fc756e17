# ----------------------------------------------------------------------
# pf_top.sdc    Top constraints for the implementation flow
# ----------------------------------------------------------------------

# scan_en and test_mode are left free here, so that the clock gates pass
# edges in the timer and shift paths get hold repair. The sign-off modes
# hold both by case analysis.
source constraints/pf_top.common.sdc

# test_mode forces the PHY's tx_valid low and holds its rst_n through
# gates after their registers, against the PHY's 620 ps setup. Both
# sign-off modes hold test_mode constant, so the path is never timed
# there, and the flow must not spend repair on it.
set phy [get_cells -hierarchical -filter "ref_name == d2d_phy"]
set_false_path -from [get_ports test_mode] -to [get_pins -of_objects $phy -filter "direction == input"]
