# ----------------------------------------------------------------------
# taps.tcl    Well taps in every row piece, channels included
# ----------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The kit's tap placer drops the rows of a strip under 14 um tall beside a
# macro, which here are the north margin and the strips beside the slices.
# Taps are therefore placed by this script in every row piece: one at each
# end, and between them every two tap distances, offset by one distance in
# every other row, so that each shared well sees a tap at least every
# distance.
set block [ord::get_db_block]
set tap   [[ord::get_db] findMaster $tap_cell]
if {$tap eq "NULL"} {
    error "taps: no master $tap_cell"
}
set tap_width [$tap getWidth]
set core_y0   [[$block getCoreArea] yMin]

set count 0
foreach row [$block getRows] {
    set bbox   [$row getBBox]
    set step   [[$row getSite] getWidth]
    set x0     [$bbox xMin]
    set x1     [expr {[$bbox xMax] - $tap_width}]
    set y      [$bbox yMin]
    set parity [expr {(($y - $core_y0) / [$bbox dy]) % 2}]
    if {$x1 < $x0} continue

    set half   [expr {[to_dbu $tap_distance] / $step * $step}]
    set places [list $x0]
    for {set x [expr {$x0 + $parity * $half}]} {$x < $x1} {incr x [expr {2 * $half}]} {
        if {$x - [lindex $places end] >= $tap_width} {
            lappend places $x
        }
    }
    if {$x1 - [lindex $places end] >= $tap_width} {
        lappend places $x1
    }

    foreach x $places {
        set inst [odb::dbInst_create $block $tap TAP_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr count
    }
}

puts "taps: $count placed in [llength [$block getRows]] row pieces"
