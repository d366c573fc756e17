# ----------------------------------------------------------------------
# global_place.tcl    Top global placement, port cells, chains 16 to 19
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan.tcl

open_stage 2_floorplan $::env(SDC_FILE)
run_hook global_place

# Every switching port gets its own buffer, which the placer then puts
# beside the pin. Most mesh ports would else run straight into a slice.
buffer_ports

# ----------------------------------------------------------------------
# Slice reset synchronizers
# ----------------------------------------------------------------------

# A slice gives its rst_n pin only 150 ps, so the synchronizer that drives
# it is kept in a box beside the pin, on the spine's side: both flops and
# the inverters between them and the pin, found by walking back from the
# pin to the second register.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
    }
    error "reset: no driver of [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc data_input {inst} {
    set register_input [$inst findITerm D]
    if {$register_input ne "NULL"} {
        return $register_input
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
        error "reset: [plain_name $inst] is neither a register nor an inverter or buffer"
    }
    return [lindex $inputs 0]
}

set reset_box_depth  5.0
set reset_box_height 4.32
set reset_cells 0
foreach slice_inst [[block] getInsts] {
    if {[[$slice_inst getMaster] getName] ne "pf_slice"} continue
    set pin [$slice_inst findITerm rst_n]

    set cells {}
    set registers 0
    set inst [driver_of $pin]
    while 1 {
        lappend cells $inst
        if {[$inst findITerm CLK] ne "NULL" && [incr registers] == 2} break
        set inst [driver_of [data_input $inst]]
    }

    set pin_box   [$pin getBBox]
    set slice_box [$slice_inst getBBox]
    set pin_y [to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {[$pin_box xMin] - [$slice_box xMin] > [$slice_box xMax] - [$pin_box xMax]} {
        set x0 [expr {[to_microns [$slice_box xMax]] + $macro_halo}]
        set x1 [expr {$x0 + $reset_box_depth}]
    } else {
        set x1 [expr {[to_microns [$slice_box xMin]] - $macro_halo}]
        set x0 [expr {$x1 - $reset_box_depth}]
    }
    set y0 [expr {$pin_y - $reset_box_height / 2}]
    set y1 [expr {$pin_y + $reset_box_height / 2}]

    set region [odb::dbRegion_create [block] "[plain_name $slice_inst]_reset"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    foreach cell $cells {
        $region addInst $cell
    }
    incr reset_cells [llength $cells]
    puts [format "reset: %s rst_n from %s, %d cells in %.2f %.2f %.2f %.2f" [plain_name $slice_inst] \
        [plain_name [lindex $cells 0]] [llength $cells] $x0 $y0 $x1 $y1]
}
if {$reset_cells == 0} {
    error "reset: no slice reset synchronizer found"
}

# ----------------------------------------------------------------------
# Mesh nets of the lower slices
# ----------------------------------------------------------------------

# A lower slice's mesh pins face the channel, and their ports lie on the
# north edge on M7 tracks of their own above them, so each net can run on
# M7 over the upper slice, 300 um. Repair would instead buffer it through
# the spine, a third longer. Each net therefore keeps its port buffer in
# the north margin and gets a cell of its own in the channel, both under
# its port's track, and the wire between the two is left whole.
proc other_inst {net inst} {
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_centre_microns {iterm} {
    set box [$iterm getBBox]
    list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {buffer} {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    error "mesh: [plain_name $buffer] drives no port"
}

# Cells in a row under neighbouring tracks would overlap, so the k-th cell
# from the west goes into row k modulo the row count, counted from the
# first row downward. A cell on a crossing net has that net's pin under
# the track, so that the wire leaves the pin straight up; any other cell
# is centred there.
proc stagger {cells places first_y rows} {
    global wanted row_height crossing_names
    set order [lsort -real -index 1 [lmap cell $cells { list $cell [dict get $places $cell] }]]
    set index 0
    foreach entry $order {
        lassign $entry cell x
        set offset [expr {[to_microns [[$cell getMaster] getWidth]] / 2}]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $crossing_names [$net getName]]} {
                set box [[$iterm getMTerm] getBBox]
                set offset [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
        dict set wanted $cell [list [expr {$x - $offset}] [expr {$first_y - ($index % $rows) * $row_height}]]
        incr index
    }
}

proc add_box_region {name x0 y0 x1 y1 cells} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    foreach cell $cells {
        $region addInst $cell
    }
    puts [format "mesh: %s holds %d cells in %.2f %.2f %.2f %.2f" $name [llength $cells] $x0 $y0 $x1 $y1]
}

set slice_insts [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq "pf_slice" ? $inst : [continue]}
}]
set core_y1 [to_microns [[[block] getCoreArea] yMax]]
set port_buffer_y [expr {$core_y1 - 1.0}]
set row_height [to_microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set wanted {}
set driver_master   [[ord::get_db] findMaster $mesh_driver_cell]
set receiver_master [[ord::get_db] findMaster $mesh_receiver_cell]
set long_nets 0
set crossing_names {}
set crossing_cells {}
set crossing_ports {}
foreach lower $slice_insts {
    set lower_box [$lower getBBox]
    set upper NULL
    foreach other $slice_insts {
        set box [$other getBBox]
        if {[$box yMin] > [$lower_box yMax] && [$box xMin] < [$lower_box xMax] && [$box xMax] > [$lower_box xMin]} {
            set upper $other
        }
    }
    if {$upper eq "NULL"} continue
    set upper_box [$upper getBBox]
    set channel_y0 [expr {[to_microns [$lower_box yMax]] + $macro_halo}]
    set channel_y1 [expr {[to_microns [$upper_box yMin]] - $macro_halo}]
    set channel_y  [expr {($channel_y0 + $channel_y1) / 2}]

    set channel_cells {}
    set port_buffers {}
    set lower_buffers {}
    set upper_buffers {}
    set places {}
    set pin_x0 1e9
    set pin_x1 -1e9
    foreach iterm [$lower getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match mesh_* [[$iterm getMTerm] getName]]} continue
        set port_buffer [other_inst $net $lower]
        if {$port_buffer eq "NULL"} continue
        lassign [pin_centre_microns $iterm] pin_x
        set track_x [port_x $port_buffer]
        set pin_x0 [expr {min($pin_x0, $pin_x, $track_x)}]
        set pin_x1 [expr {max($pin_x1, $pin_x, $track_x)}]
        lappend port_buffers $port_buffer
        lappend lower_buffers $port_buffer
        dict set places $port_buffer $track_x

        # Each switching net gets a cell in the channel beside the pin: a
        # driver for an output, whose own driver is weak, and a receiver
        # for an input, whose pin load would slow the long wire's edge.
        set pin [get_pins "[plain_name $lower]/[[$iterm getMTerm] getName]"]
        if {[sta::pin_sim_logic_value $pin] eq "X"} {
            set name "[plain_name $lower]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
            if {[$iterm isOutputSignal]} {
                set cell [odb::dbInst_create [block] $driver_master ${name}_driver]
                set long [odb::dbNet_create [block] ${name}_long]
                foreach load [$net getITerms] {
                    if {[$load getInst] eq $port_buffer} {
                        $load disconnect
                        $load connect $long
                    }
                }
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $long
                set net $long
            } else {
                set cell [odb::dbInst_create [block] $receiver_master ${name}_receiver]
                set short [odb::dbNet_create [block] ${name}_short]
                $iterm disconnect
                $iterm connect $short
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $short
            }
            $cell setLocation [to_dbu $track_x] [to_dbu $channel_y]
            $cell setPlacementStatus PLACED

            # Both ends of the long wire keep their cells. Repair resized
            # them by its estimate of the wire, and one run's drivers of
            # BUFx4f and BUFx8 cost 40 to 60 ps on such nets.
            if {[$iterm isOutputSignal]} {
                set wire_ends [list $cell $port_buffer]
            } else {
                set wire_ends [list $port_buffer $cell]
            }
            lassign $wire_ends wire_driver wire_receiver
            $wire_driver swapMaster $driver_master
            $wire_receiver swapMaster $receiver_master
            $wire_driver setDoNotTouch 1
            $wire_receiver setDoNotTouch 1
            lappend channel_cells $cell
            dict set places $cell $track_x
            dict set crossing_cells $cell 1
        }
        $net setDoNotTouch 1
        dict set crossing_names [$net getName] 1
        dict set crossing_cells $port_buffer 1
        lappend crossing_ports $port_buffer
        incr long_nets
    }

    # The upper slice's port buffers stand over their own pins in the same
    # margin, so that both sets keep their nets upright there.
    foreach iterm [$upper getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match mesh_* [[$iterm getMTerm] getName]]} continue
        set port_buffer [other_inst $net $upper]
        if {$port_buffer eq "NULL"} continue
        lassign [pin_centre_microns $iterm] pin_x
        lappend port_buffers $port_buffer
        lappend upper_buffers $port_buffer
        dict set places $port_buffer $pin_x
    }

    # The lower slice's cells take the first rows of the margin and the
    # middle of the channel, the upper slice's buffers the rows below.
    stagger $lower_buffers $places $port_buffer_y $mesh_lower_rows
    stagger $upper_buffers $places [expr {$port_buffer_y - $mesh_lower_rows * $row_height}] $mesh_upper_rows
    stagger $channel_cells $places [expr {$channel_y + $mesh_lower_rows / 2 * $row_height}] $mesh_lower_rows

    set name [plain_name $lower]
    add_box_region ${name}_mesh_channel [expr {$pin_x0 - 2.0}] $channel_y0 [expr {$pin_x1 + 2.0}] $channel_y1 $channel_cells
    add_box_region ${name}_mesh_ports [expr {$pin_x0 - $mesh_port_reach}] \
        [expr {[to_microns [$upper_box yMax]] + $macro_halo}] [expr {$pin_x1 + $mesh_port_reach}] $core_y1 $port_buffers
}
if {$long_nets == 0} {
    error "mesh: no mesh net of a lower slice found"
}

# The floorplan put the ports clear of the M7 straps by their planned
# places, which the drawn grid must bear out.
set strap_layer [[[ord::get_db] getTech] findLayer $lower_mesh_layer]
set clearance [to_dbu [expr {$wide_wire_spacing + [to_microns [$strap_layer getWidth]] / 2}]]
set straps {}
foreach net_name {VDD VSS} {
    foreach wire [[[block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
                lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
foreach buffer $crossing_ports {
    set x [to_dbu [port_x $buffer]]
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
            error "mesh: the port of [plain_name $buffer] lies under an M7 strap"
        }
    }
}
puts "mesh: [llength $crossing_ports] ports clear of [llength $straps] M7 straps"
puts "mesh: $long_nets nets over the upper slices left unbuffered"

global_placement -timing_driven -density $place_density

# The placer spreads the channel cells and port buffers of those nets along
# their boxes, and the router then takes the spine when they come near
# it. Each goes back under its port's track, so that the wire between them
# runs straight on M7. The cells on crossing nets are placed legally and
# fixed there, since detailed placement would shift and mirror them by up
# to a few microns, and the router then took neighbouring tracks. The
# upper slice's buffers are left for detailed placement to make legal.
set row_spans {}
foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    lappend row_spans [list $row_x $row_y [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width $row]
}
set row_step [to_dbu $row_height]

set taken {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

# A cell that a tap or a neighbour blocks goes to the first free place
# under its track in the rows below, or else moves by up to three sites.
# A cell off its track by three sites drew its net onto the next track.
proc fix_cell {inst x y} {
    global row_spans row_step taken
    set width [[$inst getMaster] getWidth]
    foreach steps {{0} {1 -1 2 -2 3 -3}} {
        for {set below 0} {$below <= 12} {incr below} {
            set row_y_wanted [expr {$y - $below * $row_step}]
            foreach span $row_spans {
                lassign $span row_x row_y row_x1 site_width row
                if {$row_y_wanted < $row_y || $row_y_wanted >= $row_y + $row_step} continue
                if {$x < $row_x || $x + $width > $row_x1} continue
                set site [expr {$row_x + int(round(double($x - $row_x) / $site_width)) * $site_width}]
                foreach step $steps {
                    set left [expr {$site + $step * $site_width}]
                    if {[free_at $row_y $left [expr {$left + $width}]]} {
                        $inst setOrient [$row getOrient]
                        $inst setLocation $left $row_y
                        $inst setPlacementStatus FIRM
                        dict lappend taken $row_y [list $left [expr {$left + $width}]]
                        return [expr {$below > 0 || $step != 0}]
                    }
                }
            }
        }
    }
    error "mesh: no free site for [plain_name $inst] near [to_microns $x] [to_microns $y]"
}

set fixed_cells 0
set moved 0
dict for {inst place} $wanted {
    lassign $place x y
    if {[dict exists $crossing_cells $inst]} {
        if {[fix_cell $inst [to_dbu $x] [to_dbu $y]]} {
            incr moved
        }
        incr fixed_cells
    } else {
        $inst setLocation [to_dbu $x] [to_dbu $y]
    }
}
puts "mesh: $fixed_cells cells fixed under their tracks, $moved of them off their first place"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Flops in horizontal strips, north to south or south to north, each strip
# run in the other direction from the one before.
proc strip_order {entries strip downward westward} {
    set strips {}
    foreach entry $entries {
        dict lappend strips [expr {[lindex $entry 1] / $strip}] $entry
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order {}
    foreach key $keys {
        set sorted [lsort -integer -index 0 [dict get $strips $key]]
        if {$westward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 2]
        }
        set westward [expr {!$westward}]
    }
    return $order
}

# A chain goes down the west half of its band and back up the east half,
# so that both its ends lie on the band's north side, toward the pins.
proc chain_order {flops strip} {
    set xs [lsort -integer [lmap flop $flops { lindex [scan_centre $flop] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        if {$x < $middle} {
            lappend west [list $x $y $flop]
        } else {
            lappend east [list $x $y $flop]
        }
    }
    concat [strip_order $west $strip 1 1] [strip_order $east $strip 0 0]
}

# Chains 0 to 15 pass through the slices and are joined in the RTL, so the
# top's own flops take the ports from scan_first_chain on. The flops are
# split into bands of equal count, north first.
set flops [lmap inst [[block] getInsts] {
    expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}
}]
set count [llength $flops]
if {!$count} {
    error "scan: no scan flops to stitch"
}
set by_height [lreverse [lsort -integer -index 1 [lmap flop $flops {
    list $flop [lindex [scan_centre $flop] 1]
}]]]

set report [open $reports/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [expr {$scan_first_chain + $index}]
    set first [expr {$index * $count / $scan_chains}]
    set last  [expr {($index + 1) * $count / $scan_chains - 1}]
    set band  [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
    set order [chain_order $band [to_dbu $scan_strip]]

    # A synchronizer's first stage moves off the end of the chain.
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [scan_is_sync_first [lindex $order $tail] $scan_sync_first]} {
        incr tail -1
    }
    if {$tail != [llength $order] - 1} {
        set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
    }

    set port [[block] findBTerm "$scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan: no port $scan_in\[$chain\]"
    }
    set source [$port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create [block] "$scan_in\[$chain\]"]
        $port connect $source
    }
    foreach flop $order {
        [$flop findITerm SI] connect $source
        set output [$flop findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create [block] "scan_[$flop getName]"]
            $output connect $source
        }
    }

    # Every SDFH flop gives QN, so an odd chain ends in an inverter.
    set length [llength $order]
    set parity [expr {$length % 2}]
    scan_output_driver [block] $chain $source [[block] findBTerm "$scan_out\[$chain\]"] $parity

    puts $report "chain $chain length $length output [expr {$parity ? "inverter" : "buffer"}]"
    foreach flop $order {
        puts $report "  [plain_name $flop]"
    }
    puts "scan: chain $chain, $length flops, from $scan_in\[$chain\] to $scan_out\[$chain\]"
}
close $report

global_connect

# ----------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------

# Checked once the chains are stitched, since the top's scan outputs are
# tied off until then.
source flow/pf_top/constants.tcl

save_stage 3_global_place
