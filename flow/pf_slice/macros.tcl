# ----------------------------------------------------------------------
# macros.tcl    SRAM columns of the lookup banks, north and south
# ----------------------------------------------------------------------

# The macros of even sets stand along the north edge and those of odd sets
# along the south edge, each row in columns from the west edge inwards.
# With two banks the rows are the banks'. Every pin edge faces a channel of
# read registers and compares: a mirrored column (pins east) is followed by
# a channel, a plain column (pins west) by the next column back to back.
# The last column's pins face the logic along the east edge. Macros
# stacked in one column keep a gap, because a pin at the end of an edge
# otherwise lies within spacing of the neighbour's obstruction.

set core       [[block] getCoreArea]
set core_left  [to_microns [$core xMin]]
set core_low   [to_microns [$core yMin]]
set core_high  [to_microns [$core yMax]]

set site       [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set pin_pitch  0.048            ;# M4 tracks, which the macro pins sit on

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Macros by row and wrapper, from their instance paths. A wrapper named
# with a half of the sets (_h0, _h1) takes that half's row, and otherwise
# its bank's.
set macros {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_bank\[(\d+)\]\.u_bank\.(u_\w+)\.u_ram$} [plain_name $inst] -> bank wrapper]} {
        error "macros: [plain_name $inst] is in no lookup bank"
    }
    set row $bank
    if {[regexp {^(\w+)_h(\d)$} $wrapper -> base half]} {
        set wrapper $base
        set row [expr {$bank + $half}]
    }
    if {[dict exists $macros $row $wrapper]} {
        error "macros: two macros for $wrapper in row $row"
    }
    dict set macros $row $wrapper $inst
}

set placed 0
dict for {row wrappers} $macros {
    set north [expr {$row == 0}]
    set x $core_left
    set column_index 0

    foreach column $bank_columns {
        set mirrored [expr {$column_index % 2 == 0}]
        set width 0.0

        # Stack from the outer edge of the slice towards the middle
        set y [expr {$north ? $core_high : $core_low}]
        foreach wrapper $column {
            if {![dict exists $wrappers $wrapper]} {
                error "macros: row $row has no $wrapper"
            }
            set inst   [dict get $wrappers $wrapper]
            set master [$inst getMaster]
            set width  [expr {max($width, [to_microns [$master getWidth]])}]
            set height [to_microns [$master getHeight]]
            if {$north} {
                set y [expr {$y - $height}]
                set place_y [expr {floor($y / $pin_pitch) * $pin_pitch}]
                set y [expr {$place_y - $stack_gap}]
            } else {
                set place_y [expr {ceil($y / $pin_pitch) * $pin_pitch}]
                set y [expr {$place_y + $height + $stack_gap}]
            }
            place_macro -macro_name [$inst getName] \
                -location [list [snap $x $site_width] $place_y] \
                -orientation [expr {$mirrored ? "MY" : "R0"}] -exact
            $inst setPlacementStatus FIRM
            incr placed
        }

        set x [expr {$x + $width + ($mirrored ? $channel_width : $column_gap)}]
        incr column_index
    }
    set row_east($row) $x
}

set macro_count [llength [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]]
if {$placed != $macro_count} {
    error "macros: placed $placed of $macro_count"
}
set columns_east [expr {$row_east(0) - $channel_width}]
puts [format "macros: %d placed, columns end at x = %.2f um, %.2f um short of the east edge" \
    $placed $columns_east [expr {[to_microns [$core xMax]] - $columns_east}]]
