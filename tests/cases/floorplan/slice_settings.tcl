# ----------------------------------------------------------------------
# slice_settings.tcl    Slice flow settings that the checks read
# ----------------------------------------------------------------------

set site_name        asap7sc7p5t
set core_margin      1.08
set signal_layers    M2-M6
set clock_layers     M4-M6
set channel_width    7.02
set scan_chains      {0 1 2 3}
set scan_enable      scan_en
set scan_in          scan_in
set scan_out         scan_out
set scan_sync_first  {}
