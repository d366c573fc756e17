# ----------------------------------------------------------------------
# eco.tcl    ECO on the routed top: slice clocks, hold buffers
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 7_route $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Lower slices' clock branches
# ----------------------------------------------------------------------

# The lower slices' mesh ports cross the upper slices on M7, and after
# routing their outputs had less slack than their inputs (-9.4 against
# +48 ps in run R5). Their branch buffers are taken off the slices' common
# root buffer and driven from its input, so that those two slices are
# clocked one buffer earlier than the upper ones.
set slice_insts [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq "pf_slice" ? $inst : [continue]}
}]
set lower_slices {}
foreach slice $slice_insts {
    set box [$slice getBBox]
    foreach other $slice_insts {
        set other_box [$other getBBox]
        if {[$other_box yMin] > [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            lappend lower_slices $slice
        }
    }
}
if {[llength $lower_slices] != 2} {
    error "eco: [llength $lower_slices] lower slices found, 2 expected"
}

set root [[block] findInst slice_clock_root]
if {$root eq "NULL"} {
    error "eco: no instance slice_clock_root"
}
set root_input  [[$root findITerm A] getNet]
set root_output [[$root findITerm Y] getNet]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# The branch of a slice is the chain of buffers from its clock pin back
# to the root's output net.
set moved {}
foreach slice $lower_slices {
    set net [[$slice findITerm clk] getNet]
    while 1 {
        set buffer [net_driver $net]
        set input [$buffer findITerm A]
        if {[$input getNet] eq $root_output} break
        if {$buffer eq $root} {
            error "eco: [plain_name $slice] is clocked from the root itself"
        }
        set net [$input getNet]
    }
    $input disconnect
    $input connect $root_input
    lappend moved $buffer
    puts "eco: [plain_name $slice] branch [plain_name $buffer] moved to [$root_input getName]"
}

# Without the root buffer the branches come some 60 ps earlier, which the
# lower slices' inputs can't spare, so one delay cell beside each branch
# buffer takes back part of it.
set before [[block] getInsts]
foreach buffer $moved {
    set name eco_[plain_name $buffer]_delay
    set box [$buffer getBBox]
    insert_buffer -buffer_cell $slice_advance_cell -load_pins [get_pins [plain_name $buffer]/A] \
        -location [list [to_microns [$box xMin]] [to_microns [$box yMin]]] -buffer_name $name -net_name $name
}
set added [lmap inst [[block] getInsts] { expr {$inst in $before ? [continue] : $inst} }]
if {[llength $added] != [llength $moved]} {
    error "eco: [llength $added] delay cells added for [llength $moved] branches"
}

# ----------------------------------------------------------------------
# Reset synchronizer clocks
# ----------------------------------------------------------------------

# The slices' reset synchronizers sit at the slices' reset pins, on leaves
# that led the mean register by 48 ps at SS in sign-off (run R25), over
# the 5% that registers on port paths may lie from it. A synchronizer
# that leads by more than sync_lead_keep gets delay cells in front of its
# flops' clock pins, on both flops alike, so the path between them keeps
# its timing.
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set register_mean [mean_latency [dict values [register_clock_pins]] slow]
set synchronizers {}
dict for {name pin} [register_clock_pins] {
    foreach pattern $sync_patterns {
        if {[regexp {^(.*)\.(meta|q)\$} $name -> prefix] && [string match $pattern $prefix]} {
            dict lappend synchronizers $prefix $pin
        }
    }
}
if {[dict size $synchronizers] == 0} {
    error "eco: no reset synchronizer matches $sync_patterns"
}
set before [[block] getInsts]
dict for {prefix pins} $synchronizers {
    if {[llength $pins] != 2} {
        error "eco: synchronizer $prefix has [llength $pins] flops, 2 expected"
    }
    set count 0
    while {$register_mean - [mean_latency $pins slow] > $sync_lead_keep} {
        if {[incr count] > $sync_delay_limit} {
            error "eco: $prefix still leads by [format %.1f [expr {$register_mean - [mean_latency $pins slow]}]] ps after $sync_delay_limit delay cells"
        }

        # Flops on two leaves get a cell each, so both move alike.
        set leaves {}
        foreach pin $pins {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set leaf 0
        dict for {net leaf_pins} $leaves {
            set anchor [[[block] findInst [get_full_name [get_cells -of_objects [lindex $leaf_pins 0]]]] getBBox]
            set name eco_[string map {. _} $prefix]_delay_${count}_[incr leaf]
            insert_buffer -buffer_cell $sync_delay_cell -load_pins $leaf_pins \
                -location [list [to_microns [$anchor xMin]] [to_microns [$anchor yMin]]] -buffer_name $name -net_name $name
        }
    }
    puts [format "eco: %s clocked %.1f ps ahead of the mean register at SS after %d rounds of delay cells" \
        $prefix [expr {$register_mean - [mean_latency $pins slow]}] $count]
}
set sync_cells [lmap inst [[block] getInsts] { expr {$inst in $before ? [continue] : $inst} }]
set added [concat $added $sync_cells]

# Only the new cells are legalized.
set locked {}
foreach inst [[block] getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set changed [list $root_input $root_output]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend changed [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco.congestion.rpt
detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------
# Crossing nets on neighbouring tracks
# ----------------------------------------------------------------------

# The router puts a crossing net onto the track beside another now and
# then, where an end cell's pin access is crowded, and such a pair failed
# the slew limit in sign-off (run R20). Each net of such a pair is routed
# again with twice the M7 spacing. The M7 runs are read from the routed
# stage's DEF, since the database gives its wires only as a stream.
set track_pitch [[[[ord::get_db] getTech] findLayer $lower_mesh_layer] getPitch]
set long_run [to_dbu $crossing_run]
set runs {}
set file [open $build_dir/7_route.def]
set in_nets 0
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net_name]} continue
    if {[regexp "$lower_mesh_layer \\( (\\d+) (\\d+) \\) \\( \\* (\\d+) \\)" $line -> x y0 y1] && abs($y1 - $y0) > $long_run} {
        lappend runs [list $x [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $net_name]
    }
}
close $file

set crowded {}
set runs [lsort -integer -index 0 $runs]
for {set i 0} {$i < [llength $runs]} {incr i} {
    lassign [lindex $runs $i] x y0 y1 name
    for {set j [expr {$i + 1}]} {$j < [llength $runs]} {incr j} {
        lassign [lindex $runs $j] other_x other_y0 other_y1 other_name
        if {$other_x - $x > $track_pitch} break
        if {min($y1, $other_y1) - max($y0, $other_y0) > $long_run / 4} {
            dict set crowded $name 1
            dict set crowded $other_name 1
        }
    }
}
puts "eco: [llength $runs] M7 runs over [to_microns $long_run] um, [dict size $crowded] nets beside a neighbour"

if {[dict size $crowded]} {
    create_ndr -name crossing_spacing -spacing [list $lower_mesh_layer "*2"]
    global_route -start_incremental
    foreach name [dict keys $crowded] {
        set net [[block] findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        assign_ndr -ndr crossing_spacing -net [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco.crossing_congestion.rpt
    detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# ----------------------------------------------------------------------
# Hold buffers on setup misses
# ----------------------------------------------------------------------

# Hold was repaired ahead of routing, on estimated wires. On the routed
# top of run R17 some port paths into the slices carried four hold buffers
# and missed setup at SS by up to 27 ps in sign-off, while holding 60 ps
# of hold at FF. On each path under setup_keep the buffers that only it
# passes are taken out, the slowest at SS first, while the FF hold slack
# stays above hold_keep.
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

set buffer_masters [lsort -unique [lmap cell [get_lib_cells */BUF*] { get_name $cell }]]

# Loads of a driver pin's net, ports included
proc load_count {pin} {
    set net [get_nets -of_objects $pin]
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# The choice is made for every miss first, and the netlist changed after,
# so that no path in hand names a removed cell. A buffer qualifies only
# behind the path's last fork, so that it delays this endpoint alone. The
# paths across the slice edges, timed against the budget views, take some
# 600 endpoints under setup_keep, so the count reaches well past them (with
# 200, the PHY's inputs were never reached in run R34).
set removed {}
set setup_misses [find_timing_paths -path_delay max -corner slow -slack_max $setup_keep -group_path_count 5000 -endpoint_path_count 1]
foreach path $setup_misses {
    set slack [get_property $path slack]
    set hold_path [lindex [find_timing_paths -to [get_property $path endpoint] -path_delay min -corner fast] 0]
    if {$hold_path eq ""} continue
    set hold_slack [get_property $hold_path slack]

    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output"} {
            set name [get_full_name $cell]
            if {[load_count $pin] > 1} {
                set candidates {}
            } elseif {[string match hold* $name] && [get_property $cell ref_name] in $buffer_masters} {
                set inst [[block] findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: no instance $name"
                }
                lappend candidates [list $inst [expr {[get_property $point arrival] - [get_property $previous arrival]}]]
            }
        }
        set previous $point
    }

    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        if {$slack >= $setup_keep} break
        lassign $candidate inst slow_delay
        set fast_delay [expr {$slow_delay * $fast_share}]
        if {$hold_slack - $fast_delay < $hold_keep || $inst in $removed} continue
        lappend removed $inst
        set slack [expr {$slack + $slow_delay}]
        set hold_slack [expr {$hold_slack - $fast_delay}]
    }
}

# Each buffer's loads move to its input net, which is routed again.
set merged {}
foreach inst $removed {
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend merged $input_net
}
puts "eco: [llength $removed] hold buffers taken off [llength $setup_misses] paths under $setup_keep ps"

if {[llength $merged]} {
    global_route -start_incremental
    foreach net [lsort -unique $merged] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_eco.trim_congestion.rpt
    detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
}

save_stage 7_eco

set violations [route_violations $reports/7_eco.drc.rpt]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM)/rcx_patterns.rules

report_figures 7_eco [list route_violations $violations eco_moved_branches [llength $moved] \
    eco_sync_delay_cells [llength $sync_cells] eco_removed_hold_buffers [llength $removed]]
report_clock_figures 7_eco
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/7_eco.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/7_eco.hold.rpt
