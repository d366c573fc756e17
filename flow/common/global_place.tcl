# ----------------------------------------------------------------------
# global_place.tcl    Stage 3: timing-driven global placement, scan chains
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan.tcl

open_stage 2_floorplan $::env(SDC_FILE)
run_hook global_place

# Every switching port gets a buffer of its own, which sign-off asks for.
buffer_ports

global_placement -timing_driven -density $place_density

# Chains are stitched by where the flops now stand.
stitch_scan_chains $scan_chains $scan_in $scan_out $scan_sync_first $reports/scan_chains.txt
global_connect

save_stage 3_global_place
