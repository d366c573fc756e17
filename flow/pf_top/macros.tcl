# ----------------------------------------------------------------------
# macros.tcl    Slices, PHY and SRAMs placed, PHY keep-out
# ----------------------------------------------------------------------

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Places a macro near a point with its pins on the routing tracks, and
# returns where it went, in microns.
proc place_on_tracks {inst x y orient} {
    place_macro -macro_name [plain_name $inst] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lmap value [$inst getLocation] { to_microns $value }
}

# Cuts every row piece that overlaps a box and keeps what lies beside it.
proc trim_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set box_x0 [to_dbu $x0]
    set box_x1 [to_dbu $x1]
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1} continue
        if {[$bbox yMax] <= [to_dbu $y0] || [$bbox yMin] >= [to_dbu $y1]} continue
        set site   [$row getSite]
        set step   [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set row_x0 [$bbox xMin]
        set row_x1 [$bbox xMax]
        set row_y  [$bbox yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($box_x0 - $row_x0) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $step
        }
        set right_x0 [expr {$row_x0 + int(ceil(double($box_x1 - $row_x0) / $step)) * $step}]
        set right_sites [expr {($row_x1 - $right_x0) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x0 $row_y $orient HORIZONTAL $right_sites $step
        }
    }
}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Slices 0 and 2 face east as drawn, and 1 and 3 are mirrored, so that
# every slice's inner edge borders the spine.
place_fixed $slice(0) $west_x $upper_y R0
place_fixed $slice(1) $east_x $upper_y MY
place_fixed $slice(2) $west_x $lower_y R0
place_fixed $slice(3) $east_x $lower_y MY

# A mirrored slice's pins on a vertical layer land off the top's tracks
# unless its width is a whole number of track pitches, so each slice is
# shifted by that remainder, measured at its mesh request valid pin.
foreach number {0 1 2 3} {
    set inst  [set slice($number)]
    set iterm [$inst findITerm mesh_req_valid]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    if {[$layer getDirection] ne "VERTICAL"} continue
    set bbox   [$iterm getBBox]
    set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set offset [expr {($centre - $origin) % $step}]
    if {$offset > $step / 2} {
        set offset [expr {$offset - $step}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $offset}] $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# PHY and keep-out
# ----------------------------------------------------------------------

set phy_x [snap_down [expr {($die_width - $phy_width) / 2}] $macro_grid_x]
set phy_y $core_space
lassign [place_on_tracks $phy $phy_x $phy_y R0] phy_x phy_y

set keepout_x0 [expr {$phy_x - $phy_keepout}]
set keepout_x1 [expr {$phy_x + $phy_width + $phy_keepout}]
set keepout_y1 [expr {$phy_y + $phy_height + $phy_keepout}]

odb::dbBlockage_create $block [to_dbu $keepout_x0] 0 [to_dbu $keepout_x1] [to_dbu $keepout_y1]

# No top wire below M8 may cross the PHY, power straps included. The
# blockage stops short of the PHY's north edge, where its pins lie.
set blocked_y1 [expr {$phy_y + $phy_height - $phy_pin_clearance}]
foreach layer_name $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [to_dbu $phy_x] [to_dbu $phy_y] [to_dbu [expr {$phy_x + $phy_width}]] [to_dbu $blocked_y1]
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# Two stacks beside the keep-out, pin edges facing it across a channel
# that holds the tables' address and read registers.
set ram_west_x [snap_down [expr {$keepout_x0 - $ram_channel - $ram_width}] $macro_grid_x]
set ram_east_x [snap_up [expr {$keepout_x1 + $ram_channel}] $macro_grid_x]
set ram_upper_y [snap_up [expr {$core_space + $ram_height + $ram_gap}] 0.27]

place_on_tracks [lindex $rams 0] $ram_west_x $core_space  MY
place_on_tracks [lindex $rams 1] $ram_west_x $ram_upper_y MY
place_on_tracks [lindex $rams 2] $ram_east_x $core_space  R0
place_on_tracks [lindex $rams 3] $ram_east_x $ram_upper_y R0

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

# Rows under the keep-out and beside the SRAMs go here. The stage then
# cuts the rest around every macro by the common halo.
trim_rows $keepout_x0 0 $keepout_x1 $keepout_y1
foreach ram $rams {
    set box [$ram getBBox]
    trim_rows [expr {[to_microns [$box xMin]] - $ram_halo}] 0 \
        [expr {[to_microns [$box xMax]] + $ram_halo}] [expr {[to_microns [$box yMax]] + $ram_halo}]
}
