# ----------------------------------------------------------------------
# taps.tcl    Rows around the SRAMs and taps in every row piece
# ----------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
place_tapcells -master $tap_cell -distance $tap_distance

# The tap placer skips row pieces under 14 um beside macros, which are the
# channels between SRAM columns here, so each untapped piece gets its own.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]

set tapped {}
foreach inst [[block] getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}

set added 0
foreach row [[block] getRows] {
    set box  [$row getBBox]
    set low  [$box xMin]
    set high [expr {[$box xMax] - $tap_width}]
    set taps [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}]
    if {[llength [lmap x $taps { expr {$x >= $low && $x <= $high ? $x : [continue]} }]]} continue

    set site_width [[$row getSite] getWidth]
    set step [expr {[to_dbu $tap_distance] / $site_width * $site_width}]
    for {set x $low} {$x <= $high} {incr x $step} {
        set tap [odb::dbInst_create [block] $tap_master "TAP_SHORT_ROW_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "taps: $added added in short row pieces"
