# ----------------------------------------------------------------------
# pins.tcl    Top pins beside the slice pins they serve
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die         [$block getDieArea]
set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set centre_x    [expr {$die_width / 2}]

proc slice_of_number {number} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "pf_slice"} continue
        set net [[$inst findITerm mesh_req_valid] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "mesh${number}_req_valid"} {
                return $inst
            }
        }
    }
    error "pins: no slice drives mesh${number}_req_valid"
}

# Centre of a slice pin, in microns.
proc pin_centre {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "pins: [$inst getName] has no pin $pin_name"
    }
    set bbox [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}] [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    lsort -dictionary $found
}

# ----------------------------------------------------------------------
# Clock, AXI4-Lite and control at the north end of the spine
# ----------------------------------------------------------------------

# The clock takes the centre, the AXI4-Lite write channels go west of it
# and the read channel east, and the control and scan ports flank them on
# the side of the slices whose chains they carry.
set west_ports [concat \
    [ports_matching axi_aw*] [ports_matching axi_w*] [ports_matching axi_b*]]
set east_ports [concat \
    [ports_matching axi_ar*] [ports_matching axi_r*]]

lappend west_ports aclken rst_axi_n
lappend east_ports rst_n scan_en test_mode irq_error
for {set chain 0} {$chain < 20} {incr chain} {
    set group [expr {$chain / 4}]
    set side [expr {$group == 0 || $group == 2 || $chain == 16 || $chain == 17 ? "west" : "east"}]
    lappend ${side}_ports scan_in\[$chain\] scan_out\[$chain\]
}

place_pin -pin_name clk -layer $centre_pin_layer -location [list $centre_x $die_height] -force_to_die_boundary

set x [expr {$centre_x - $centre_pin_pitch}]
foreach port $west_ports {
    place_pin -pin_name $port -layer $centre_pin_layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x - $centre_pin_pitch}]
}
set x [expr {$centre_x + $centre_pin_pitch}]
foreach port $east_ports {
    place_pin -pin_name $port -layer $centre_pin_layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $centre_pin_pitch}]
}

# ----------------------------------------------------------------------
# Data-bank ports on the outer edges
# ----------------------------------------------------------------------

foreach number {0 1 2 3} {
    set inst [slice_of_number $number]
    set edge_x [expr {$number % 2 == 0 ? 0.0 : $die_width}]
    foreach port [ports_matching "bank${number}_*"] {
        regsub "^bank${number}_" $port "bank_" pin_name
        lassign [pin_centre $inst $pin_name] x y
        place_pin -pin_name $port -layer $bank_pin_layer -location [list $edge_x $y] -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------
# Mesh ports on the north edge
# ----------------------------------------------------------------------

# A slice whose mesh pins lie on its north edge gets its group straight
# above them. The upper slices' pins are then on M5, right over their
# slice, and the lower slices' on M7 at the same places, so that their nets
# run down on M7 over the upper slice to the lower slice's pins across the
# channel, with no jog.
#
# A slice whose mesh pins lie on its inner edge is reached down the spine.
# Its group is left to the pin placer, on the north edge within
# mesh_pin_span of the centre and beside the pins placed above, so that
# each net takes the shortest way into the spine.
set spine_groups {}
foreach number {0 1 2 3} {
    set inst  [slice_of_number $number]
    set top   [expr {[[$inst getBBox] yMax] / double($dbu)}]
    set layer [expr {$number < 2 ? $upper_mesh_layer : $lower_mesh_layer}]
    set ports [ports_matching "mesh${number}_*"]
    set north 1
    foreach port $ports {
        regsub "^mesh${number}_" $port "mesh_" pin_name
        lassign [pin_centre $inst $pin_name] x y
        dict set places $port [list $x $y]
        if {$y < $top - 1.0} {
            set north 0
        }
    }
    if {!$north} {
        lappend spine_groups $ports
        continue
    }
    foreach port $ports {
        lassign [dict get $places $port] x y
        place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    }
}

if {[llength $spine_groups]} {
    set span_x0 [expr {$centre_x - $mesh_pin_span}]
    set span_x1 [expr {$centre_x + $mesh_pin_span}]
    set options [list -hor_layers $bank_pin_layer -ver_layers [list $upper_mesh_layer $lower_mesh_layer] \
        -exclude left:* -exclude right:* -exclude bottom:* \
        -exclude [format "top:0-%.3f" $span_x0] -exclude [format "top:%.3f-%.3f" $span_x1 $die_width]]
    foreach group $spine_groups {
        lappend options -group_pins $group
    }
    place_pins {*}$options
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports left unplaced, first [lindex $unplaced 0]"
}
puts [format "pins: west group ends at %.1f um, east group at %.1f um, spine from %.1f to %.1f um" \
    [expr {$centre_x - $centre_pin_pitch * ([llength $west_ports] + 1)}] \
    [expr {$centre_x + $centre_pin_pitch * ([llength $east_ports] + 1)}] \
    [expr {$centre_x - $spine_width / 2}] [expr {$centre_x + $spine_width / 2}]]
