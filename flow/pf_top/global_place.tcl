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
# north edge straight above, so each net can run on M7 over the upper
# slice, 300 um. Repair would instead buffer it through the spine, a
# third longer. Each net therefore keeps its port buffer in the north
# margin and gets a cell of its own in the channel beside the pin, and
# the wire between the two is left whole.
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
set port_buffer_y [expr {$core_y1 - 2.0}]
set wanted {}
set driver_master   [[ord::get_db] findMaster $mesh_driver_cell]
set receiver_master [[ord::get_db] findMaster $mesh_receiver_cell]
set long_nets 0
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
    set pin_x0 1e9
    set pin_x1 -1e9
    foreach iterm [$lower getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match mesh_* [[$iterm getMTerm] getName]]} continue
        set port_buffer [other_inst $net $lower]
        if {$port_buffer eq "NULL"} continue
        lassign [pin_centre_microns $iterm] pin_x
        set pin_x0 [expr {min($pin_x0, $pin_x)}]
        set pin_x1 [expr {max($pin_x1, $pin_x)}]
        lappend port_buffers $port_buffer
        dict set wanted $port_buffer [list $pin_x $port_buffer_y]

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
            $cell setLocation [to_dbu $pin_x] [to_dbu $channel_y]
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
            dict set wanted $cell [list $pin_x $channel_y]
        }
        $net setDoNotTouch 1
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
        dict set wanted $port_buffer [list $pin_x $port_buffer_y]
    }

    set name [plain_name $lower]
    add_box_region ${name}_mesh_channel [expr {$pin_x0 - 2.0}] $channel_y0 [expr {$pin_x1 + 2.0}] $channel_y1 $channel_cells
    add_box_region ${name}_mesh_ports [expr {$pin_x0 - $mesh_port_reach}] \
        [expr {[to_microns [$upper_box yMax]] + $macro_halo}] [expr {$pin_x1 + $mesh_port_reach}] $core_y1 $port_buffers
}
if {$long_nets == 0} {
    error "mesh: no mesh net of a lower slice found"
}
puts "mesh: $long_nets nets over the upper slices left unbuffered"

global_placement -timing_driven -density $place_density

# The placer spreads the channel cells and port buffers of those nets along
# their boxes, and the router then takes the spine when they come near
# it. Each goes back over its slice pin, for detailed placement to make
# legal, so that the wire between them runs straight on M7.
dict for {inst place} $wanted {
    lassign $place x y
    $inst setLocation [to_dbu $x] [to_dbu $y]
}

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
