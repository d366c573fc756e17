# ----------------------------------------------------------------------
# top_settings.tcl    Top flow settings that the checks read
# ----------------------------------------------------------------------

set spine_width       50.0
set core_space        1.08
set phy_pin_clearance 0.5
set ram_channel       20.0
set macro_grid_x      0.432
set signal_layers     M2-M7
set clock_layers      M4-M7
set scan_enable       scan_en
set scan_in           scan_in
set scan_out          scan_out
set scan_sync_first   {*u_core_sync*meta* *u_axi_sync*meta*}
