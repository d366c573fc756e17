# ----------------------------------------------------------------------
# pins.tcl    Slice pins by interface on the inner and outer edges
# ----------------------------------------------------------------------

# The inner edge is east in the slice's own orientation. Mesh ports leave
# by the north edge at its inner end, on M5 over the last SRAM columns,
# towards the top's north edge. Die-to-die ports take the south half of
# the inner edge, with clock, reset, configuration, status and scan above
# them. The data-bank command leaves by the outer (west) edge, level with
# the middle of the slice.

set die        [[block] getDieArea]
set die_right  [to_microns [$die xMax]]
set die_high   [to_microns [$die yMax]]
set middle     [expr {$die_high / 2}]

proc port_names {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} {
        error "pins: no port matches $pattern"
    }
    return $names
}

proc edge_span {edge low high} {
    format "%s:%.3f-%.3f" $edge $low $high
}

# Clock at mid-height of the inner edge
place_pin -pin_name clk -layer $pin_layer -location [list $die_right $middle] -force_to_die_boundary

# Mesh at the inner end of the north edge. The valids and readies pass
# the reset gating from rst_n within the cycle, so they take the corner
# nearest the reset pin.
set mesh_handshakes [port_names {mesh_*_valid mesh_*_ready}]
set mesh_data [lmap name [port_names mesh_*] { expr {$name in $mesh_handshakes ? [continue] : $name} }]
set_io_pin_constraint -pin_names $mesh_handshakes \
    -region [edge_span top [expr {$die_right - 6.0}] [expr {$die_right - 2.0}]]
set_io_pin_constraint -pin_names $mesh_data \
    -region [edge_span top [expr {$die_right - 74.0}] [expr {$die_right - 6.0}]]

# Reset, configuration, status and scan just north of the clock
set control [concat [port_names {rst_n config_broadcast status_*}] \
                    [port_names {scan_en scan_in* scan_out*}]]
set_io_pin_constraint -pin_names $control \
    -region [edge_span right [expr {$middle + 3.0}] [expr {$middle + 25.0}]]

# Die-to-die ports in the south half of the inner edge
set_io_pin_constraint -pin_names [port_names d2d_*] \
    -region [edge_span right 12.0 [expr {$middle - 3.0}]]

# Data-bank command on the outer edge, between the two banks
set_io_pin_constraint -pin_names [port_names bank_*] \
    -region [edge_span left [expr {$middle - 20.0}] [expr {$middle + 20.0}]]

place_pins -hor_layers $pin_layer -ver_layers $pin_layer_north -min_distance $pin_spacing
