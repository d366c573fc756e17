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
# slice. The lower slices' nets run down on M7 over the upper slice to the
# lower slice's pins across the channel, 300 um with no jog, so their
# ports stand on M7 tracks of their own (see below).
#
# A slice whose mesh pins lie on its inner edge is reached down the spine.
# Its group is left to the pin placer, on the north edge within
# mesh_pin_span of the centre and beside the pins placed above, so that
# each net takes the shortest way into the spine.

# M7 tracks, and the straps' positions as pdngen will draw them
set m7_layer  [[[ord::get_db] getTech] findLayer $lower_mesh_layer]
set m7_grid   [$block findTrackGrid $m7_layer]
set m7_tracks [lmap x [$m7_grid getGridX] { expr {double($x) / $dbu} }]
set core_x0   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_step [expr {$strap_m7(width) + $strap_m7(spacing)}]
set strap_clearance [expr {$strap_m7(width) / 2 + $wide_wire_spacing + [$m7_layer getWidth] / 2.0 / $dbu}]

proc clear_of_straps {x} {
    global core_x0 strap_m7 strap_step strap_clearance
    foreach first [list $strap_m7(offset) [expr {$strap_m7(offset) + $strap_step}]] {
        set phase [expr {fmod($x - $core_x0 - $first, $strap_m7(pitch))}]
        if {$phase < 0} {
            set phase [expr {$phase + $strap_m7(pitch)}]
        }
        if {$phase < $strap_clearance || $strap_m7(pitch) - $phase < $strap_clearance} {
            return 0
        }
    }
    return 1
}

proc nearest_track {x} {
    global m7_tracks
    set step [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
    expr {int(round(($x - [lindex $m7_tracks 0]) / $step))}
}

# A lower slice's nets cross the upper slice side by side. A neighbour on
# the next track couples about 0.12 fF/um to a net, one two tracks away
# 0.04 and one four tracks away 0.005, and sign-off's extraction puts that
# load at the far end of the 3.8 kOhm wire. Each port therefore takes the
# track nearest its slice pin, but at least mesh_track_pitch tracks from
# the last port and clear of the M7 straps, working outward from the
# spine.
proc lower_mesh_tracks {ports places outward} {
    global m7_tracks mesh_track_pitch
    set order [lsort -real -index 1 [lmap port $ports { list $port [lindex [dict get $places $port] 0] }]]
    if {$outward < 0} {
        set order [lreverse $order]
    }
    set tracks {}
    set last ""
    foreach entry $order {
        lassign $entry port x
        set index [nearest_track $x]
        if {$last ne "" && ($index - $last) * $outward < $mesh_track_pitch} {
            set index [expr {$last + $outward * $mesh_track_pitch}]
        }
        while {![clear_of_straps [lindex $m7_tracks $index]]} {
            incr index $outward
        }
        if {$index < 0 || $index >= [llength $m7_tracks]} {
            error "pins: no M7 track left for $port"
        }
        dict set tracks $port [lindex $m7_tracks $index]
        set last $index
    }
    return $tracks
}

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
    if {$number >= 2} {
        set slice_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
        set outward [expr {$slice_x < $centre_x ? -1 : 1}]
        set tracks [lower_mesh_tracks $ports $places $outward]
    }
    foreach port $ports {
        lassign [dict get $places $port] x y
        if {$number >= 2} {
            set x [dict get $tracks $port]
        }
        place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary
    }
    if {$number >= 2} {
        set shifts [lmap port $ports { expr {abs([dict get $tracks $port] - [lindex [dict get $places $port] 0])} }]
        puts [format "pins: mesh%d ports on M7 tracks %d apart, up to %.2f um from their slice pins" \
            $number $mesh_track_pitch [tcl::mathfunc::max {*}$shifts]]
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
