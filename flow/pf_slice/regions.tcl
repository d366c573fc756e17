# ----------------------------------------------------------------------
# regions.tcl    Port units kept beside their pins
# ----------------------------------------------------------------------

# The output registers of the FIFOs, the acknowledgement ports and the
# command unit are the port registers of their interfaces. Each group is
# kept in a box beside its pins, so that the long wires fall on full-cycle
# paths inside the slice rather than on the port paths, which have a third
# of the cycle. Other cells may use the boxes too.

set core       [[block] getCoreArea]
set core_left  [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_low   [to_microns [$core yMin]]
set core_high  [to_microns [$core yMax]]
set middle     [expr {($core_low + $core_high) / 2}]

# Inner edges of the SRAM rows
set north_row $core_high
set south_row $core_low
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[to_microns [$box yMin]] > $middle} {
        set north_row [expr {min($north_row, [to_microns [$box yMin]])}]
    } else {
        set south_row [expr {max($south_row, [to_microns [$box yMax]])}]
    }
}

proc port_region {name box patterns} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]

    set count 0
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [plain_name $inst]]} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "regions: no instance matches $patterns"
    }
    puts [format "regions: %s holds %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

# Columns of SRAMs end here
set columns_end 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set columns_end [expr {max($columns_end, [to_microns [[$inst getBBox] xMax]])}]
    }
}

# Output registers and counts of the mesh FIFOs, the mesh acknowledgement
# port and the request ready, under the mesh pins at the top of the strip
set fifo_outputs {out_* ring_count* read_pointer*}
port_region mesh_ports \
    [list $columns_end [expr {$core_high - 50.0}] $core_right $core_high] \
    [concat [lmap name $fifo_outputs { string cat u_response.u_mesh_fifo. $name }] \
            [lmap name $fifo_outputs { string cat u_probe.u_mesh_fifo. $name }] \
            {u_mesh_ack.* u_queue.mesh_req_ready*}]

# The same for the die-to-die ports, along the south half of the inner edge
port_region d2d_ports \
    [list [expr {$core_right - 25.0}] [expr {$core_low + 10.0}] $core_right [expr {$middle - 2.0}]] \
    [concat [lmap name $fifo_outputs { string cat u_response.u_d2d_fifo. $name }] \
            [lmap name $fifo_outputs { string cat u_probe.u_d2d_fifo. $name }] \
            {u_d2d_ack.* u_queue.d2d_req_ready*}]

# Data-bank command unit on the outer edge, between the banks
port_region bank_ports \
    [list $core_left [expr {$middle - 30.0}] [expr {$core_left + 40.0}] [expr {$middle + 30.0}]] \
    {u_command.*}
