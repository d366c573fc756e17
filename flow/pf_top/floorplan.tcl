# ----------------------------------------------------------------------
# floorplan.tcl    Top outline derived from the slice and PHY views
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc instances_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count instances of $master_name, found [llength $found]"
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# A slice's number is that of the top port on its mesh request valid pin,
# or else the last digit of its instance name.
proc slice_number {inst} {
    set net [[$inst findITerm mesh_req_valid] getNet]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^mesh(\d)_} [$bterm getName] -> number]} {
                return $number
            }
        }
    }
    if {[regexp {(\d)\D*$} [$inst getName] -> number]} {
        return $number
    }
    error "floorplan: no slice number for [$inst getName]"
}

# ----------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------

set slices [instances_of pf_slice 4]
set phy    [instances_of d2d_phy 1]
set rams   [instances_of fakeram_256x64 4]

foreach inst $slices {
    set slice([slice_number $inst]) $inst
}
foreach number {0 1 2 3} {
    if {![info exists slice($number)]} {
        error "floorplan: slice $number not found"
    }
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [to_microns [$slice_master getWidth]]
set slice_height [to_microns [$slice_master getHeight]]
set phy_width    [to_microns [[$phy getMaster] getWidth]]
set phy_height   [to_microns [[$phy getMaster] getHeight]]
set ram_width    [to_microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height   [to_microns [[[lindex $rams 0] getMaster] getHeight]]

# ----------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------

# Mesh nets of a slice whose mesh pins lie on its inner edge come down the
# spine, and their pins on the north edge spread beyond it, so the north
# margin then carries their jogs into the spine. 656 nets a side need
# about 20 um of M2, M4 and M6 there.
set mesh_pin [lindex [[$slice_master findMTerm mesh_req_valid] getMPins] 0]
set mesh_pin_y [to_microns [[$mesh_pin getBBox] yMax]]
if {$mesh_pin_y < $slice_height - 1.0} {
    set north_margin $north_margin_spine
}

set west_x  [snap_up $side_margin $macro_grid_x]
set east_x  [snap_up [expr {$west_x + $slice_width + $spine_width}] $macro_grid_x]
set lower_y [snap_up $south_band $macro_grid_y]
set upper_y [snap_down [expr {$lower_y + $slice_height + $channel_limit}] $macro_grid_y]

set channel_height [expr {$upper_y - $lower_y - $slice_height}]
set spine_actual   [expr {$east_x - $west_x - $slice_width}]
set die_width      [snap_up [expr {$east_x + $slice_width + $side_margin}] $macro_grid_x]
set die_height     [snap_up [expr {$upper_y + $slice_height + $north_margin}] $macro_grid_y]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]] \
    -site $site_name

source $::env(PLATFORM)/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
puts [format "floorplan: spine %.3f um, channels %.3f um, north margin %.1f um" $spine_actual $channel_height $north_margin]
if {$channel_height > $channel_limit + 1e-6} {
    error "floorplan: channel of $channel_height um exceeds $channel_limit um"
}
