# ----------------------------------------------------------------------
# cts.tcl    Stage 5: clock trees and repair behind them
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl
source flow/common/scan.tcl

open_stage 4_place $::env(SDC_FILE)
run_hook cts

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# The gates come from synthesis at their smallest size, slow enough to
# add some 40 ps to the whole tree at SS, so they are sized up first.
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
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of its own choosing,
# clocked well apart from the registers. They leave the clock net for the
# build of the register tree and get a planned tree of their own after it.
set sram_pins {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts: [plain_name $inst] has no clock on $sram_clock_pin"
    }
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off for the build"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Leaves are clustered by count and span. Unclustered, a gate's branch of
# 58 registers over 30 by 38 um was driven from one buffer, and its routed
# net reached some registers with 79 ps of slew at TT.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
    -sink_clustering_max_diameter $clock_leaf_span

report_cts -out_file $reports/5_cts.tree.rpt

# ----------------------------------------------------------------------
# SRAM tree
# ----------------------------------------------------------------------

proc signal_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
    error "cts: [$master getName] has no $direction pin"
}

# The SRAMs get a small tree of their own from the clock source, beside
# the register tree's root, which clocks them ahead of the registers.
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set buffer_input  [signal_pin $buffer_master INPUT]
set buffer_output [signal_pin $buffer_master OUTPUT]

set sram_nets {}
set sram_roots {}
foreach source [lsort -unique [lmap entry $sram_pins { lindex $entry 1 }]] {
    set index [llength $sram_nets]
    set root [odb::dbInst_create [block] $buffer_master sram_clock_root_$index]
    set net [odb::dbNet_create [block] sram_clock_$index]
    [$root findITerm $buffer_input] connect $source
    [$root findITerm $buffer_output] connect $net
    foreach entry $sram_pins {
        if {[lindex $entry 1] eq $source} {
            [lindex $entry 0] connect $net
        }
    }

    # Beside the register tree's root buffer
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $root && [[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
            $root setLocation {*}[$inst getLocation]
        }
    }
    $root setPlacementStatus PLACED
    lappend sram_nets [$net getName]
    lappend sram_roots $root
}
global_connect

clock_tree_synthesis -clk_nets $sram_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $sram_max_skew -max_slew $clock_max_slew

# A delay cell goes after the SRAM roots while the SRAMs lead by too much,
# or after the register tree's root while they lead by too little, until
# the lead is within the tolerance of the plan at its corner. Each new cell
# stands a step further from the root towards the core's centre, since
# three in one spot beside the clock pin drew 0.59% of VSS drop there.
set register_roots {}
foreach root $sram_roots {
    foreach iterm [[[$root findITerm $buffer_input] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst ni $sram_roots && [[$iterm getMTerm] getIoType] eq "INPUT"
            && [[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
            lappend register_roots $inst
        }
    }
}

if {![llength $register_roots]} {
    error "cts: no root of the register tree beside the SRAM roots"
}

# Location of the root's n-th delay cell, in microns
proc delay_cell_location {root n} {
    set dbu [[ord::get_db] getDbuPerMicron]
    set core [[block] getCoreArea]
    lassign [$root getLocation] x y
    set dx [expr {[$core xCenter] - $x}]
    set dy [expr {[$core yCenter] - $y}]
    set length [expr {max(hypot($dx, $dy), 1.0)}]
    set step [expr {$n * $::delay_cell_step * $dbu / $length}]
    list [expr {($x + $dx * $step) / $dbu}] [expr {($y + $dy * $step) / $dbu}]
}

proc output_net {inst} {
    [[$inst findITerm [signal_pin [$inst getMaster] OUTPUT]] getNet] getName
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [dict values [register_clock_pins]]
set sram_clock_pins [lmap entry $sram_pins {
    get_pins [plain_name [[lindex $entry 0] getInst]]/[[[lindex $entry 0] getMTerm] getName]
}]
set delays 0
while 1 {
    set lead [expr {[mean_latency $register_pins $sram_corner]
                    - [mean_latency $sram_clock_pins $sram_corner]}]
    puts [format "cts: SRAMs lead the registers by %.1f ps at %s" $lead $sram_corner]
    if {abs($lead - $sram_advance) <= $sram_tolerance || $delays >= $sram_delay_limit} break
    set roots [expr {$lead > $sram_advance ? $sram_roots : $register_roots}]
    foreach root $roots {
        insert_buffer -net [output_net $root] -buffer_cell $sram_delay_cell \
            -location [delay_cell_location $root [expr {$delays + 1}]]
    }
    incr delays [llength $roots]
    estimate_parasitics -placement
}
puts "figure: 5_cts clock_delay_cells $delays"

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

restitch_by_clock_leaf $reports/scan_chains.txt $reports/5_cts.scan_chains.txt $scan_sync_first

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# The port budgets now count from the mean clock arrival at the registers.
odb::dbIntProperty_create [block] clock_tree_built 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_figures 5_cts.tree
report_clock_figures 5_cts.tree

repair_timing -setup -setup_margin $setup_margin
set before_hold [llength [[block] getInsts]]

# Hold repair keeps the setup margin too, so that routing has it to spend.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set hold_cells [expr {[llength [[block] getInsts]] - $before_hold}]
puts "figure: 5_cts hold_cells $hold_cells"

detailed_placement
check_placement -verbose

save_stage 5_cts

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

report_figures 5_cts [list hold_cells $hold_cells]
report_clock_figures 5_cts
report_cell_usage > $reports/5_cts.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/5_cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full > $reports/5_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts.electrical.rpt
