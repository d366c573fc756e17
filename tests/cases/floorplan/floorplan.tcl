# ----------------------------------------------------------------------
# floorplan.tcl    Routing layers as the flow's floorplan sets them
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
