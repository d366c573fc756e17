# ----------------------------------------------------------------------
# global_place.tcl    Top global placement and chains 16 to 19
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan.tcl

open_stage 2_floorplan $::env(SDC_FILE)
run_hook global_place

# Every switching port gets its own buffer, which the placer then puts
# beside the pin. Most mesh ports would else run straight into a slice.
buffer_ports

global_placement -timing_driven -density $place_density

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

save_stage 3_global_place
