# ----------------------------------------------------------------------
# pdn.tcl    Slice power grid, rails to the M6 supply pins
# ----------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 straps run north-south over cells
# and SRAMs alike and meet every SRAM's M4 supply stripes, and M6 straps
# become the slice's supply pins, which the top joins from above.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps stand every 2.7 um. At 5.4 um the rails and their via stacks
# up to M5 dropped 5.5 mV at a clock buffer, over the slice's 3.5 mV share.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
