# ----------------------------------------------------------------------
# bumps.tcl    Assumed supply bumps and their M9 feed points
# ----------------------------------------------------------------------

# The bumps belong to the package and are assumed here. Within a row VDD
# and VSS bumps alternate at half the pitch, and each row starts with the
# other net. Over the PHY the rows are half of bump_pitch_phy apart, a
# checkerboard of pairs. Elsewhere they are bump_pitch apart, and no pad
# comes nearer the PHY than one and a half pad widths.

proc phy_box {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "d2d_phy"} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_microns $value }]
        }
    }
    error "bumps: no d2d_phy instance"
}

# Sites {net x y} of one array of bumps over a box, centred in it.
proc bump_array {x0 y0 x1 y1 pitch row_pitch} {
    set step    [expr {$pitch / 2.0}]
    set columns [expr {int(floor(($x1 - $x0) / $step))}]
    set rows    [expr {max(1, int(floor(($y1 - $y0) / $row_pitch)))}]
    set left    [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $step) / 2}]
    set bottom  [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $row_pitch) / 2}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$left + $column * $step}] [expr {$bottom + $row * $row_pitch}]]
        }
    }
    return $sites
}

proc bump_sites {} {
    global bump_pitch bump_pitch_phy bump_pad
    set die [[ord::get_db_block] getDieArea]
    lassign [phy_box] phy_x0 phy_y0 phy_x1 phy_y1

    set sites [bump_array $phy_x0 $phy_y0 $phy_x1 $phy_y1 $bump_pitch_phy [expr {$bump_pitch_phy / 2.0}]]
    set clear [expr {1.5 * $bump_pad}]
    foreach site [bump_array 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]] $bump_pitch $bump_pitch] {
        lassign $site net x y
        if {$x > $phy_x0 - $clear && $x < $phy_x1 + $clear && $y < $phy_y1 + $clear} continue
        lappend sites $site
    }
    return $sites
}

# Points on the M9 straps of a site's net under its pad: each strap's
# centre line, at the pad's centre row and near its upper and lower edge.
proc bump_feed_points {sites} {
    global bump_pad
    set block [ord::get_db_block]
    set half [expr {$bump_pad / 2.0}]
    set points {VDD {} VSS {}}
    foreach net_name {VDD VSS} {
        set straps {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                lappend straps [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
            }
        }
        foreach site $sites {
            lassign $site net x y
            if {$net ne $net_name} continue
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                if {$centre < $x - $half || $centre > $x + $half} continue
                foreach offset [list [expr {-0.75 * $half}] 0 [expr {0.75 * $half}]] {
                    set point_y [expr {$y + $offset}]
                    if {$point_y >= $y0 && $point_y <= $y1} {
                        dict lappend points $net_name [list $centre $point_y]
                    }
                }
            }
        }
    }
    return $points
}
