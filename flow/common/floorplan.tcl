# ----------------------------------------------------------------------
# floorplan.tcl    Stage 2: outline, macros, pins, taps, grid, scan
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_kit_lefs
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)
set_kit_parasitics
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
run_hook floorplan

# ----------------------------------------------------------------------
# Outline, macros, pins, regions, taps and power grid
# ----------------------------------------------------------------------

# Macro placement and placement regions are optional.
foreach step {floorplan macros pins regions taps pdn} {
    set script flow/$level/$step.tcl
    if {[file exists $script]} {
        source $script
    } elseif {$step ni {macros regions}} {
        error "floorplan: $script is missing"
    }
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops $scan_enable

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------

save_stage 2_floorplan

report_design_area
report_cell_usage > $reports/2_floorplan.cells.rpt
