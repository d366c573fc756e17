# ----------------------------------------------------------------------
# pdn.tcl    Top power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails and the M5 and M6 straps serve the top's own rows. The slices hold
# M1 to M6 themselves, and the grid's shapes stop at their outlines.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5(width) -spacing $strap_m5(spacing) -pitch $strap_m5(pitch) -offset $strap_m5(offset)
add_pdn_stripe -grid top -layer M6 -width $strap_m6(width) -spacing $strap_m6(spacing) -pitch $strap_m6(pitch) -offset $strap_m6(offset)

# M7 crosses the slices and meets their M6 supply pins.
add_pdn_stripe -grid top -layer M7 -width $strap_m7(width) -spacing $strap_m7(spacing) -pitch $strap_m7(pitch) -offset $strap_m7(offset)

# M8 and M9 carry the supply from the bumps.
add_pdn_stripe -grid top -layer M8 -width $strap_m8(width) -spacing $strap_m8(spacing) -pitch $strap_m8(pitch) -offset $strap_m8(offset)
add_pdn_stripe -grid top -layer M9 -width $strap_m9(width) -spacing $strap_m9(spacing) -pitch $strap_m9(pitch) -offset $strap_m9(offset)

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches widened from the default arrays, which break the via
# spacing rules of V6 and the wire rules above M8 in the kit's deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

define_pdn_grid -name slices -macro -cells pf_slice -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

define_pdn_grid -name rams -macro -cells fakeram_256x64 -voltage_domains CORE -halo $ram_halo
add_pdn_connect -grid rams -layers {M4 M5}

# The PHY's M8 straps are met from the core grid's M9 alone, and nothing
# of the top below M8 crosses it.
define_pdn_grid -name phy -macro -cells d2d_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

pdngen

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -dont_require_terminals
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# Sign-off feeds each supply at points on its M9 straps under the assumed
# bumps, which are written out here for its configuration.
source [file join [file dirname [info script]] bumps.tcl]

set points [bump_feed_points [bump_sites]]
set file [open $reports/power_sources.toml w]
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    foreach point [dict get $points $net_name] {
        puts $file [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
    puts $file "\]"
}
close $file
puts "pdn: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points under the bumps"

