# ----------------------------------------------------------------------
# settings.tcl    Slice settings by stage of the flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site_name        asap7sc7p5t
set core_side        278.0      ;# um, square
set core_margin      1.08       ;# um from die to core on every side
set signal_layers    M2-M6
set clock_layers     M4-M6

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Columns of one lookup bank from the outer (west) edge inwards. A column
# lists the wrappers stacked from the slice's north or south edge.
set bank_columns {
    u_tag_ram_0 u_tag_ram_1 u_tag_ram_2 u_tag_ram_3
    {u_dir_chk_0 u_dir_chk_1}
    u_dir_ram_0_0 u_dir_ram_0_1 u_dir_ram_0_2 u_dir_ram_0_3
    u_dir_ram_1_0 u_dir_ram_1_1 u_dir_ram_1_2 u_dir_ram_1_3
}
set channel_width    7.02       ;# um between facing pin edges
set column_gap       0.108      ;# um between columns back to back
set stack_gap        0.96       ;# um between macros stacked in a column
set macro_halo       1.0        ;# um kept free of rows around a macro

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25.0       ;# um, inside the 30 um of the tap rule

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer        M4         ;# east and west edges
set pin_layer_north  M5         ;# north edge, over the SRAMs
set pin_spacing      0.192      ;# um, four M4 tracks

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains      {0 1 2 3}  ;# bits of scan_in and scan_out
set scan_enable      scan_en
set scan_in          scan_in
set scan_out         scan_out
set scan_sync_first  {}         ;# synchronizer first stages, as globs

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.60

set clock_slew_estimate 40      ;# ps at the registers, until the tree is built

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_wire_layer   M5
set clock_gate_pattern ICG*
set clock_gate_cell    ICGx2_ASAP7_75t_SL
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_buffers      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew     30       ;# ps
set clock_max_slew     60       ;# ps at the register pins
set clock_leaf_size    20       ;# registers under one leaf buffer at most
set clock_leaf_span    20       ;# um across a leaf cluster at most
set sram_clock_pin     clk
set sram_max_skew      10       ;# ps among the SRAMs
set sram_advance       40       ;# ps that the SRAMs lead the mean register
set sram_corner        slow     ;# corner of that lead
set sram_tolerance     8        ;# ps
set sram_delay_cell    BUFx24_ASAP7_75t_SL
set sram_delay_limit   6
set delay_cell_step    6.0      ;# um between delay cells, away from the root

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

set setup_margin       15       ;# ps, since the port budgets leave the slice little room
set hold_margin        10       ;# ps, since flat timing reads hold a little worse

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_adjustment 0.25       ;# share of each layer kept from global routing
set route_iterations 64

# ASAP7 has no antenna rules and no diode cell.
set antenna_diode    {}
set antenna_margin   0

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fillers of every flavour, since each takes the implant of its row
set fill_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
