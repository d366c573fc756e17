# ----------------------------------------------------------------------
# cts.tcl    Top clock tree: trunk, slice, SRAM and PHY branches
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl
source flow/common/scan.tcl

open_stage 4_place $::env(SDC_FILE)
run_hook cts

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set sized 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match $clock_gate_pattern [$master getName]] && $master ne $gate_master} {
        $inst swapMaster $gate_master
        incr sized
    }
}
detailed_placement
puts "cts: $sized clock gates sized to $clock_gate_cell"

# ----------------------------------------------------------------------
# Block clock pins
# ----------------------------------------------------------------------

# The slices, the PHY and the SRAMs leave the clock net while the register
# tree is built, because each needs its own latency, and are hung on
# branches of their own after it.
set block_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts: [plain_name $inst] has no clock on clk"
    }
    dict lappend block_pins [[$inst getMaster] getName] $pin
    $pin disconnect
}
foreach master {pf_slice d2d_phy fakeram_256x64} {
    if {![dict exists $block_pins $master]} {
        error "cts: no $master clock pin"
    }
}

# ----------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

report_cts -out_file $reports/5_cts.tree.rpt

# ----------------------------------------------------------------------
# Trunk and root
# ----------------------------------------------------------------------

# The tree runs from the clock port down the spine as a chain of buffers
# and first branches near mid-height. The chain is the trunk, the net at
# its end the root, and the cells on that net the register tree's roots.
proc input_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [plain_name $inst] has no output"
}

set root_net [[[block] findBTerm clk] getNet]
set trunk 0
while 1 {
    set loads [input_loads $root_net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} break
    set root_net [[output_of $inst] getNet]
    incr trunk
}
set register_roots [lmap iterm [input_loads $root_net] { $iterm getInst }]
puts "cts: trunk of $trunk buffers, root net [$root_net getName] with [llength $register_roots] register roots"

# The root point lies in the spine, midway between the slices' clock pins.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sum_x 0
set sum_y 0
set slice_pins [dict get $block_pins pf_slice]
foreach pin $slice_pins {
    lassign [pin_centre $pin] x y
    incr sum_x $x
    incr sum_y $y
}
set root_x [expr {$sum_x / [llength $slice_pins]}]
set root_y [expr {$sum_y / [llength $slice_pins]}]
puts [format "cts: root point %.2f %.2f um" [to_microns $root_x] [to_microns $root_y]]

# ----------------------------------------------------------------------
# Slice branch
# ----------------------------------------------------------------------

# A buffer at the root point feeds one buffer for each slice, halfway to
# its clock pin, so that all four pins are the same distance from the
# root. They are clocked before the top's registers, by the slices' own
# insertion delay once the branches are balanced below. Each buffer's
# output net takes a name of its own, since Verilog allows no net and
# instance of the same name in one module.
proc clock_buffer {master name input x y} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set slice_root_net [clock_buffer $slice_clock_buffer slice_clock_root $root_net $root_x $root_y]
set slice_clock_pins {}
foreach pin [dict get $block_pins pf_slice] {
    lassign [pin_centre $pin] pin_x pin_y
    set name [plain_name [$pin getInst]]
    $pin connect [clock_buffer $slice_clock_buffer ${name}_clock $slice_root_net \
        [expr {($root_x + $pin_x) / 2}] [expr {($root_y + $pin_y) / 2}]]
    lappend slice_clock_pins [get_pins $name/clk]
}

# ----------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------

# The SRAMs get a small tree of their own from the root, which clocks them
# ahead of the registers that drive their inputs.
set sram_net [clock_buffer $clock_root_buffer sram_clock_root $root_net $root_x $root_y]
set sram_root [[block] findInst sram_clock_root]
set sram_clock_pins {}
foreach pin [dict get $block_pins fakeram_256x64] {
    $pin connect $sram_net
    lappend sram_clock_pins [get_pins [plain_name [$pin getInst]]/clk]
}
global_connect

clock_tree_synthesis -clk_nets [$sram_net getName] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $sram_max_skew -max_slew $clock_max_slew

# ----------------------------------------------------------------------
# PHY
# ----------------------------------------------------------------------

# The PHY's clock pin joins the leaf that clocks most of its port
# registers, so that the skew between them is that of one leaf.
set phy_pin  [lindex [dict get $block_pins d2d_phy] 0]
set phy_name [plain_name [$phy_pin getInst]]
set phy_outputs [get_pins -of_objects [get_cells $phy_name] -filter "direction == output"]
set phy_inputs  [get_pins -of_objects [get_cells $phy_name] -filter "direction == input && name != clk"]
set leaves {}
set phy_register_pins {}
foreach cell [concat [get_fanout -from $phy_outputs -endpoints_only -only_cells] \
                     [get_fanin -to $phy_inputs -startpoints_only -only_cells]] {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict incr leaves [$net getName]
        lappend phy_register_pins [get_pins [get_full_name $cell]/CLK]
    }
}
if {![dict size $leaves]} {
    error "cts: no port register of $phy_name"
}
set phy_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
$phy_pin connect [[block] findNet $phy_leaf]
puts "cts: $phy_name clocked from $phy_leaf, which clocks [dict get $leaves $phy_leaf] of its port registers"

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# The slices' own insertion delay, the mean of the least and greatest in
# their timing view at the slew of their clock pins, is the time by which
# the top's registers must follow the slices' clock pins. Delay cells go
# before the register roots while the registers are too early, or after
# the slice buffers while they are too late, and then before the SRAM
# root until the SRAMs lead the registers by the planned time.
set_propagated_clock [all_clocks]

# Insertion delay of a block from its Liberty view at one corner: the mean
# of the least and greatest clock tree path on the rise at a given slew.
proc liberty_cell_text {files cell} {
    foreach file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text where]} {
            return [list $text [lindex $where 0]]
        }
    }
    error "cts: no Liberty view of $cell"
}

proc table_value {text start slew} {
    if {![regexp -start $start {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
        error "cts: no cell_rise table after offset $start"
    }
    set pattern {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}
    if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
        error "cts: no template $template"
    }
    set index  [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    set x0 [lindex $index $at-1]
    set x1 [lindex $index $at]
    set y0 [lindex $values $at-1]
    set y1 [lindex $values $at]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc block_insertion {files cell slew} {
    lassign [liberty_cell_text $files $cell] text start
    set sum 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0} {
            error "cts: $cell has no $kind in its view"
        }
        set sum [expr {$sum + [table_value $text $at $slew]}]
    }
    expr {$sum / 2}
}

proc sample_pins {pins step} {
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
        }
    }
    error "cts: [plain_name $inst] has no input"
}

# Latencies are read on a global route, as the repairs read them, and each
# step inserts as many delay cells as the last step's gain calls for.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

proc insert_delays {count pins prefix location} {
    global_route -start_incremental
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_[incr ::delay_cells]
        set options [expr {[llength $location] ? [list -location $location] : {}}]
        insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pins {*}$options \
            -buffer_name $name -net_name $name
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

set register_pins [sample_pins [dict values [register_clock_pins]] $latency_sample]
set slice_slew [get_property [lindex $slice_clock_pins 0] slew_max_rise]
set corner_files [dict get {slow LIBERTY_SS typical LIBERTY_TT fast LIBERTY_FF} $slice_corner]
set lag_target [block_insertion $::env($corner_files) pf_slice $slice_slew]
puts [format "cts: slices' insertion delay %.1f ps at %s, clock pin slew %.1f ps" $lag_target $slice_corner $slice_slew]

set root_location [list [to_microns $root_x] [to_microns $root_y]]
set delay_cells 0
set step 0.0
for {set round 0} {$round < $clock_delay_rounds} {incr round} {
    set lag [expr {[mean_latency $register_pins $slice_corner] - [mean_latency $slice_clock_pins $slice_corner]}]
    puts [format "cts: registers follow the slices' clock pins by %.1f ps at %s" $lag $slice_corner]
    if {$round && abs($lag - $previous) > 1.0} {
        set step [expr {abs($lag - $previous) / $added}]
    }
    if {abs($lag - $lag_target) <= $slice_tolerance} break

    # Delay cells only add latency, so an overshoot is corrected on the
    # other side only when it is more than twice the tolerance.
    if {$round && ($lag - $lag_target) * ($previous - $lag_target) < 0 &&
        abs($lag - $lag_target) <= 2 * $slice_tolerance} break

    set added [expr {$step > 0 ? max(1, int(round(abs($lag_target - $lag) / $step))) : 1}]
    set previous $lag
    if {$lag < $lag_target} {
        insert_delays $added [lmap inst $register_roots { input_pin $inst }] register_delay $root_location
    } else {
        foreach pin $slice_clock_pins {
            insert_delays $added [list $pin] slice_delay {}
        }
    }
}

set step 0.0
for {set round 0} {$round < $clock_delay_rounds} {incr round} {
    set lead [expr {[mean_latency $register_pins $slice_corner] - [mean_latency $sram_clock_pins $slice_corner]}]
    puts [format "cts: SRAMs lead the registers by %.1f ps at %s" $lead $slice_corner]
    if {$round && abs($lead - $previous) > 1.0} {
        set step [expr {abs($lead - $previous) / $added}]
    }
    if {$lead - $sram_advance <= $sram_tolerance} break
    set added [expr {$step > 0 ? max(1, int(round(($lead - $sram_advance) / $step))) : 1}]
    set previous $lead
    insert_delays $added [list [input_pin $sram_root]] sram_delay $root_location
}
puts "figure: 5_cts clock_delay_cells $delay_cells"
detailed_placement

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

restitch_by_clock_leaf $reports/scan_chains.txt $reports/5_cts.scan_chains.txt $scan_sync_first

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# The port budgets now count from the mean clock arrival at the registers.
# Repairs read a global route, as in placement.
odb::dbIntProperty_create [block] clock_tree_built 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/5_cts.congestion.rpt
estimate_parasitics -global_routing

report_figures 5_cts.tree
report_clock_figures 5_cts.tree

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [[block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [[block] getInsts]] - $before_hold}]
puts "figure: 5_cts hold_cells $hold_cells"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_cts.congestion.rpt
check_placement -verbose

save_stage 5_cts

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing

report_figures 5_cts [list hold_cells $hold_cells]
report_clock_figures 5_cts

# Branches against the mean register: the slices' lag and their own
# insertion delay, the SRAMs' lead, and the PHY pin against its port
# registers
set register_pins [dict values [register_clock_pins]]
set phy_clock_pin [get_pins $phy_name/clk]
set figures {}
foreach corner $corners {
    set registers [mean_latency $register_pins $corner]
    set slices    [lmap pin $slice_clock_pins { clock_latency $pin $corner }]
    set files     [dict get {slow LIBERTY_SS typical LIBERTY_TT fast LIBERTY_FF} $corner]
    set slew      [get_property [lindex $slice_clock_pins 0] slew_max_rise]
    lappend figures \
        slice_lag_${corner}_ps       [format %.1f [expr {$registers - [tcl::mathop::+ {*}$slices] / [llength $slices]}]] \
        slice_insertion_${corner}_ps [format %.1f [block_insertion $::env($files) pf_slice $slew]] \
        slice_pin_spread_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$slices] - [tcl::mathfunc::min {*}$slices]}]] \
        sram_lead_${corner}_ps       [format %.1f [expr {$registers - [mean_latency $sram_clock_pins $corner]}]] \
        phy_offset_${corner}_ps      [format %.1f [expr {[clock_latency $phy_clock_pin $corner] - [mean_latency $phy_register_pins $corner]}]]
}
write_figures 5_cts.branches $figures
report_cell_usage > $reports/5_cts.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/5_cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/5_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts.electrical.rpt
