# ----------------------------------------------------------------------
# congestion.tcl    Trial global route of a placed level
# ----------------------------------------------------------------------

source flow/common/setup.tcl

open_stage 4_place $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -allow_congestion -congestion_report_file $reports/4_place.congestion.rpt

# The router writes the report only where gcells overflow.
if {![file exists $reports/4_place.congestion.rpt]} {
    set file [open $reports/4_place.congestion.rpt w]
    puts $file "no gcell over its adjusted capacity"
    close $file
}
