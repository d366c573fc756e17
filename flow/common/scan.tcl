# ----------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Each flop DFF{H,L}QNxN is rebuilt as its scan twin SDF{H,L}xN under the
# same name and nets, because the database can't swap masters whose pins
# differ. SE joins the scan enable, and SI stays open until stitching.
proc swap_scan_flops {enable_port} {
    set db    [ord::get_db]
    set block [block]

    set port [$block findBTerm $enable_port]
    if {$port eq "NULL"} {
        error "scan: no port $enable_port"
    }
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        $port connect $enable
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge size flavour]} continue
        set scan_master [$db findMaster SDF${edge}${size}_${flavour}]
        if {$scan_master eq "NULL"} {
            error "scan: $master_name has no scan twin"
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }

    set plain [llength [lmap inst [$block getInsts] {
        expr {[regexp {^DFF} [[$inst getMaster] getName]] ? $inst : [continue]}
    }]]
    if {$plain} {
        error "scan: $plain flops are left without scan"
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Centre of an instance in dbu
proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over vertical strips, west to east or east to west.
proc scan_serpentine {flops strip westward} {
    set strips {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        dict lappend strips [expr {$x / $strip}] [list $x $y $flop]
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 0
    foreach key $keys {
        set sorted [lsort -integer -index 1 [dict get $strips $key]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 2]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# Driver at a scan output: a buffer or an inverter, so that every chain
# shifts without inversion end to end although each SDFH flop gives QN.
proc scan_output_driver {block index from port parity} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            scan_remove_dead $block $old
        }
    }
    set cell [expr {$parity ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_out_driver_$index"]
    [$driver findITerm A] connect $from
    [$driver findITerm Y] connect $net

    # Near the port, for detailed placement to make legal
    set pin  [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$driver getMaster] getHeight])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
}

# Removes an instance that drives nothing, and then its drivers in turn.
proc scan_remove_dead {block inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads] && ![llength [$net getBTerms]]} {
            foreach driver $drivers {
                scan_remove_dead $block $driver
            }
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Chains by location after global placement: the flops are split into
# horizontal bands of equal count, north first, one for each chain number
# in the list. Each chain runs west along the upper half of its band and
# back east along the lower half, so that it starts and ends in the east.
proc stitch_scan_chains {chains in_port out_port sync_first report} {
    set block [block]
    set flops [lmap inst [$block getInsts] {
        expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}
    }]
    set count [llength $flops]
    if {!$count} {
        error "scan: no scan flops to stitch"
    }

    set by_height [lreverse [lsort -integer -index 1 [lmap flop $flops {
        list $flop [lindex [scan_centre $flop] 1]
    }]]]
    set strip [to_dbu 20.0]

    set file [open $report w]
    set bands [llength $chains]
    for {set band_index 0} {$band_index < $bands} {incr band_index} {
        set chain [lindex $chains $band_index]
        set first [expr {$band_index * $count / $bands}]
        set last  [expr {($band_index + 1) * $count / $bands - 1}]
        set band  [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
        set half  [expr {[llength $band] / 2}]
        set order [concat [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $strip 1] \
                          [scan_serpentine [lrange $band $half end] $strip 0]]

        # A synchronizer's first stage must not end a chain
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && [scan_is_sync_first [lindex $order $tail] $sync_first]} {
            incr tail -1
        }
        if {$tail != [llength $order] - 1} {
            set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
        }

        # scan_in -> SI, QN -> next SI, last QN -> scan_out
        set port [$block findBTerm "$in_port\[$chain\]"]
        if {$port eq "NULL"} {
            error "scan: no port $in_port\[$chain\]"
        }
        set source [$port getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "$in_port\[$chain\]"]
            $port connect $source
        }
        foreach flop $order {
            [$flop findITerm SI] connect $source
            set output [$flop findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_[$flop getName]"]
                $output connect $source
            }
        }
        set length [llength $order]
        set parity [expr {$length % 2}]
        scan_output_driver $block $chain $source [$block findBTerm "$out_port\[$chain\]"] $parity

        puts $file "chain $chain length $length output [expr {$parity ? "inverter" : "buffer"}]"
        foreach flop $order {
            puts $file "  [plain_name $flop]"
        }
        puts "scan: chain $chain, $length flops, from $in_port\[$chain\] to $out_port\[$chain\]"
    }
    close $file
}

proc scan_is_sync_first {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------

# Chains of a report by name, each a list of flop names in shift order
proc read_chain_report {report} {
    set chains {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            dict set chains $chain {}
        } elseif {[string trim $line] ne ""} {
            dict lappend chains $chain [string trim $line]
        }
    }
    close $file
    return $chains
}

# Each chain keeps its flops, ports and output driver, and is stitched
# again leaf by leaf of the clock tree, nearest leaf next, nearest flop
# next within a leaf. Neighbours in a chain then share their clock path
# almost to the flops, and shift hold needs few delay cells.
proc restitch_by_clock_leaf {chains_report new_report sync_first} {
    set block [block]
    set by_name {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            dict set by_name [plain_name $inst] $inst
        }
    }

    set file [open $new_report w]
    set removed 0
    dict for {chain names} [read_chain_report $chains_report] {
        set flops [lmap name $names {
            if {![dict exists $by_name $name]} {
                error "scan: chain $chain names $name, which has no scan input"
            }
            dict get $by_name $name
        }]

        # Leaves and their flops
        set leaves {}
        foreach flop $flops {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }

        # Walk from the chain's first flop
        set order {}
        lassign [scan_centre [lindex $flops 0]] x y
        while {[dict size $leaves]} {
            set nearest ""
            dict for {leaf members} $leaves {
                foreach flop $members {
                    lassign [scan_centre $flop] flop_x flop_y
                    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                    if {$nearest eq "" || $distance < $best} {
                        set nearest $leaf
                        set best $distance
                    }
                }
            }
            set members [dict get $leaves $nearest]
            dict unset leaves $nearest
            while {[llength $members]} {
                set pick 0
                set best ""
                for {set index 0} {$index < [llength $members]} {incr index} {
                    lassign [scan_centre [lindex $members $index]] flop_x flop_y
                    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set pick $index
                        set best $distance
                    }
                }
                set flop [lindex $members $pick]
                set members [lreplace $members $pick $pick]
                lappend order $flop
                lassign [scan_centre $flop] x y
            }
        }

        # A synchronizer's first stage must not end a chain
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && [scan_is_sync_first [lindex $order $tail] $sync_first]} {
            incr tail -1
        }
        if {$tail != [llength $order] - 1} {
            set order [concat [lrange $order 0 $tail-1] [lrange $order $tail+1 end] [list [lindex $order $tail]]]
        }

        # Head net, output driver and the cells that fed scan inputs alone
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set driver [$block findInst "scan_out_driver_$chain"]
        if {$driver eq "NULL"} {
            error "scan: chain $chain has no output driver"
        }
        set driver_input [lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set feeders {}
        foreach flop [lrange $flops 1 end] {
            foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SI] eq "NULL"} {
                    lappend feeders [$iterm getInst]
                }
            }
        }
        foreach iterm [[$driver_input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SI] eq "NULL"} {
                lappend feeders [$iterm getInst]
            }
        }

        # scan_in -> SI, QN -> next SI, last QN -> output driver
        set source $head
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $source
            set source [[$flop findITerm QN] getNet]
        }
        $driver_input disconnect
        $driver_input connect $source

        foreach feeder [lsort -unique $feeders] {
            set before [llength [$block getInsts]]
            scan_remove_dead $block $feeder
            incr removed [expr {$before - [llength [$block getInsts]]}]
        }

        set length [llength $order]
        puts $file "chain $chain length $length output [expr {$length % 2 ? "inverter" : "buffer"}]"
        foreach flop $order {
            puts $file "  [plain_name $flop]"
        }
        puts "scan: chain $chain, $length flops over [llength [lsort -unique [lmap flop $order {
            [[$flop findITerm CLK] getNet] getName
        }]]] clock leaves"
    }
    close $file
    puts "scan: $removed cells that fed scan inputs alone removed"
}
