# ----------------------------------------------------------------------
# floorplan.tcl    Square slice outline, rows, tracks and layers
# ----------------------------------------------------------------------

# The core is a whole number of sites wide and rows tall, as near square
# as the 54 nm site and the 270 nm row allow.
set site        [find_site $site_name]
set site_width  [to_microns [$site getWidth]]
set row_height  [to_microns [$site getHeight]]

set core_width  [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $::env(PLATFORM)/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
