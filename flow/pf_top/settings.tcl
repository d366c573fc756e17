# ----------------------------------------------------------------------
# settings.tcl    Top-level sizes, layers and stage settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set spine_width       50.0
set channel_limit     12.0
set south_band       110.0
set side_margin        5.0
set north_margin       14.0
set north_margin_spine 20.0
set core_space         1.08

set phy_keepout        8.0
set phy_pin_clearance  0.5
set ram_channel       20.0
set ram_gap            1.08

set macro_halo         1.0
set ram_halo           2.0

set site_name         asap7sc7p5t

# Slice corners go on a 2.16 um grid, a whole number of rows and M4
# tracks, so that the slices' pins meet the top's tracks.
set macro_grid_x       0.432
set macro_grid_y       2.16

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set upper_mesh_layer  M5
set lower_mesh_layer  M7
set centre_pin_layer  M5
set bank_pin_layer    M4
set centre_pin_pitch  0.288
set mesh_pin_span     160.0

# Lower slices' mesh ports: tracks between neighbours, and the spacing
# of M7 wires wider than the least
set mesh_track_pitch  4
set wide_wire_spacing 0.072

# Length of an M7 run that the ECO takes for a crossing net, in um
set crossing_run      200.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set route_adjustment  0.3
set blocked_layers    {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.45
set clock_slew_estimate 40

# Drivers and receivers of the lower slices' mesh pins in the channels,
# and how far from its slice's mesh pins a port buffer may stand in the
# north margin
set mesh_driver_cell    BUFx12f_ASAP7_75t_SL
set mesh_receiver_cell  BUFx4f_ASAP7_75t_SL
set mesh_port_reach     60.0

# Rows over which the cells under the crossing tracks are staggered, and
# those of the upper slices' port buffers below them
set mesh_lower_rows     6
set mesh_upper_rows     4

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_wire_layer   M5
set clock_gate_pattern ICG*
set clock_gate_cell    ICGx2_ASAP7_75t_SL
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_buffers      {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew     30
set clock_max_slew     60
set slice_clock_buffer BUFx24_ASAP7_75t_SL

# The delay cells that make the top's registers lag are of the slices'
# own clock buffer kind, so that the lag scales like the slices' trees.
# RVT delay cells ran about twice as fast at FF as at SS, and the slices'
# SLVT buffers about 1.4 times, which left the upper slices' registers
# 43 ps behind the top's at FF (run R19).
set clock_delay_cell   BUFx12f_ASAP7_75t_SL

# The ECO's delay cell on the lower slices' branches. With an SLVT cell
# those slices came 6 ps earlier than with this RVT one, which their mesh
# inputs could not spare (run R24).
set slice_advance_cell BUFx12f_ASAP7_75t_R

# The ECO's delay cell on the clocks of reset synchronizers that lead the
# mean register, and how far ahead of that mean they may stay at SS
set sync_delay_cell    BUFx4_ASAP7_75t_SL
set sync_patterns      {u_slice_reset* u_clock_reset.u_core_sync}
set sync_lead_keep     20
set sync_delay_limit   4

set clock_delay_rounds 6
set latency_sample     4
set slice_corner       slow
set slice_tolerance    8
set sram_max_skew      10
set sram_advance       40
set sram_tolerance     8

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

set setup_margin       0
set hold_margin        5

# Hold buffers that the ECO may take off a setup miss: the setup slack it
# aims at, the FF hold slack it keeps, and a buffer's delay at FF as a
# share of that at SS
set setup_keep         20
set hold_keep          15
set fast_share         0.5

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set route_iterations   64

# ASAP7 has no antenna rules and no diode cell.
set antenna_diode      {}
set antenna_margin     0

set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The slices' chains 0 to 15 pass through them and are joined in the RTL.
# The top's own flops form chains 16 to 19.
set scan_enable       scan_en
set scan_first_chain  16
set scan_chains       4
set scan_in           scan_in
set scan_out          scan_out
set scan_sync_first   {*u_core_sync*meta* *u_axi_sync*meta* *u_slice_reset*meta*}
set scan_strip        20.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

array set strap_m5 {width 0.120 spacing 0.072 pitch  5.4 offset 0.300}
array set strap_m6 {width 0.288 spacing 0.096 pitch  5.4 offset 0.513}
array set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.000}
# M8 is as dense as M9. At a 10 um pitch the top dropped 1.61% at the
# slices' supply pins once the slices drew the 161 mW of their own run.
array set strap_m8 {width 1.600 spacing 1.000 pitch  5.2 offset 4.000}
array set strap_m9 {width 1.600 spacing 1.000 pitch  5.2 offset 1.000}

# The slices' centre straps, VSS first, from a slice's outline to the
# VSS strap's centre line: 280.152 / 2 - (0.544 + 0.096) / 2. The pitch
# exceeds the slice, so each net has one strap over it.
array set slice_centre_m7 {width 0.544 spacing 0.096 pitch 300.0 offset 139.756}

set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# Bumps, assumed: VDD and VSS pairs, square pads. At an 80 um pitch the
# slices' supply pins dropped 17 to 24 mV in sign-off's analysis (run
# R25), so the whole die takes the PHY's 40 um pitch.
set bump_pitch_phy     40.0
set bump_pitch         40.0
set bump_pad           16.0

# ----------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------

# The kit's resistances per square and per cut: its wire figures per um
# times each layer's minimum width. The kit gives M8 and M9 none, and
# they take M7's, as in sign-off.
set supply_sheet_ohms {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
    M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6  8.2
    M7 0.401  V7  8.2  M8 0.401  V8  6.3  M9 0.401
}

# Powers at the typical corner, in W: the PHY's 150 mA and the SRAMs' 3.0
# and 1.8 mA at 0.7 V, and a slice's estimate from its SRAMs and cells.
set macro_watts {
    d2d_phy         0.105
    fakeram_256x64  0.00126
    pf_slice        0.120
}
