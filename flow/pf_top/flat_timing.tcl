# ----------------------------------------------------------------------
# flat_timing.tcl    Top and slices timed flat, one corner and mode
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set prefix $::env(FLAT_PREFIX)
file mkdir [file dirname $prefix]
file delete $prefix.summary

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# One corner a session, because a generated clock's latency mixes the
# corners where several are loaded, and fast views then get slow delays.
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# Both levels come from their hand-off netlists and parasitics. The slice
# is linked from its netlist as a module, not from its timing view, so its
# four copies are timed cell by cell.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pf_top

# Taps, fillers and decaps have no Liberty and stay empty. Any other cell
# without a timing model would break paths, so it stops the run.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr unlinked $master
    }
}
if {[dict size $unlinked]} {
    error "flat timing: cells without a timing model: $unlinked"
}

set copies [lsort [lmap cell [get_cells -filter "ref_name == pf_slice" *] {get_full_name $cell}]]
if {![llength $copies]} {
    error "flat timing: no pf_slice instance in the top"
}
foreach copy $copies {
    if {![get_property [get_cells $copy] is_hierarchical]} {
        error "flat timing: $copy is linked as a cell, not as the slice's netlist"
    }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Every copy needs its own file, read at its instance path.
set slice_spefs $::env(FLAT_SLICE_SPEFS)
foreach copy $copies {
    if {![dict exists $slice_spefs $copy]} {
        error "flat timing: no parasitics given for $copy"
    }
}
foreach copy [dict keys $slice_spefs] {
    if {$copy ni $copies} {
        error "flat timing: parasitics given for $copy, which is no slice instance"
    }
}

read_spef $::env(FLAT_TOP_SPEF)
dict for {copy spef} $slice_spefs {
    if {![file readable $spef]} {
        error "flat timing: parasitics of $copy not found: $spef"
    }
    read_spef -path $copy $spef
}

# A net without parasitics would be timed with no wire, so every driver
# with a load must be annotated in full. Outputs that drive no cell, such
# as unused SRAM and PHY data bits, have no wire in the SPEF.
proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
            return 1
        }
    }
    expr {[llength [get_ports -quiet -of_objects $net]] > 0}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $prefix.annotation.rpt w]
puts -nonewline $file $annotation
close $file
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers\.} $annotation]
if {[llength $counts] != 6} {
    error "flat timing: annotation report not understood, see $prefix.annotation.rpt"
}
set unannotated 0
set partial 0
set unloaded 0
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || $kind eq ""} {
        error "flat timing: annotation report line not understood: $line"
    }
    if {![has_load $pin]} {
        incr unloaded
    } elseif {$kind eq "unannotated"} {
        incr unannotated
    } else {
        incr partial
    }
}
set listed [expr {[lindex $counts 1] + [lindex $counts 4]}]
if {$unannotated + $partial + $unloaded != $listed} {
    error "flat timing: annotation report counts $listed drivers but lists [expr {$unannotated + $partial + $unloaded}]"
}
if {$unannotated || $partial} {
    error "flat timing: $unannotated loaded drivers without parasitics and $partial in part, see $prefix.annotation.rpt"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The trees are built, so the port budgets count from the mean arrival at
# the registers, now those of both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Clock arrival at a register's clock pin, midway between early and late
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}

# The clock pin of the register that launches a path, or "" for a port
proc launch_clock_pin {path} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return ""
    }
    if {[get_property $start is_register_clock]} {
        return $start
    }
    foreach pin [get_pins -of_objects [get_property $start instance]] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Whether case analysis holds a pin's net at 0 or 1. A module port has no
# value of its own, so the cells on its net are asked.
proc is_constant {pin} {
    if {![get_property $pin is_hierarchical]} {
        return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    }
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {![get_property $other is_hierarchical]} {
            return [expr {[sta::pin_sim_logic_value $other] in {0 1}}]
        }
    }
    return 0
}

proc name {object} {
    expr {$object eq "" ? "-" : [get_full_name $object]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc worst {paths} {
    lindex $paths 0
}

# Arrival of the worst path at the first pin inside the copy, or at the
# last one for a path out of it. It is read from the printed path, whose
# input pins are listed, since the points of a found path may lapse.
proc crossing_arrival {pins side copy way} {
    with_output_to_variable text {
        report_checks -through $pins -path_delay $side -sort_by_slack -format full -fields input_pin -digits 3
    }
    set crossing ""
    foreach line [split $text \n] {
        if {[string match *data*arrival*time* $line]} break
        if {![regexp {^\s+-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> arrival pin]} continue
        if {[string match $copy/* $pin]} {
            set crossing $arrival
            if {$way eq "in"} break
        }
    }
    return $crossing
}

# ----------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------

set summary [open $prefix.summary w]
puts $summary "run $corner $mode period [format %.1f $period] sdc $::env(FLAT_SDC)"
puts $summary "annotation slices [llength $copies] unannotated $unannotated partial $partial unloaded $unloaded"
foreach side {max min} check {setup hold} {
    puts $summary [format "check %s wns %.1f tns %.1f violations %d" $check \
        [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $prefix.setup_violations.rpt
report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $prefix.hold_violations.rpt

# ----------------------------------------------------------------------
# Inside each slice copy
# ----------------------------------------------------------------------

# Worst paths with both ends in the copy, to set beside the slice's own
# timing
foreach copy $copies {
    set cells [get_cells $copy/*]
    foreach side {max min} check {setup hold} {
        set path [worst [find_timing_paths -from $cells -to $cells -path_delay $side \
            -group_path_count 1 -sort_by_slack]]
        if {$path eq ""} {
            puts $summary "block $copy $check none"
        } else {
            puts $summary [format "block %s %s slack %.1f start %s end %s" $copy $check \
                [get_property $path slack] [name [get_property $path startpoint]] \
                [name [get_property $path endpoint]]]
        }
    }
}

# ----------------------------------------------------------------------
# Clock arrival by level
# ----------------------------------------------------------------------

# Mean clk arrival at the registers of each level. The constraints take
# their port reference from the mean of all of them, which the slices'
# registers outnumber.
set level_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set level [lindex [split [get_full_name $pin] /] 0]
    dict lappend level_arrivals [expr {$level in $copies ? $level : "top"}] $arrival
}
foreach level [concat top $copies] {
    if {![dict exists $level_arrivals $level]} {
        error "flat timing: no register of $level has a clk arrival"
    }
}
set top_arrivals [dict get $level_arrivals top]
set slice_arrivals [concat {*}[lmap copy $copies {dict get $level_arrivals $copy}]]
puts $summary [format "reference top %.1f count %d slices %.1f count %d all %.1f" \
    [mean $top_arrivals] [llength $top_arrivals] [mean $slice_arrivals] [llength $slice_arrivals] \
    [mean [concat $top_arrivals $slice_arrivals]]]

# ----------------------------------------------------------------------
# Slice boundaries
# ----------------------------------------------------------------------

# Port groups of the slice, named as in its constraints, and its setup
# uncertainty. A pin belongs to the first group that names it. The time
# outside is measured in functional mode only, since shift gives the
# slice and the top the same half period. The summary judges it against
# the budgets of the slice's constraints.
set slice_uncertainty 30.0
set boundary_groups {
    mesh_request_valid {mesh_req_valid}
    mesh               {mesh_*}
    bank               {bank_*}
    d2d                {d2d_*}
    control            {config_broadcast status_*}
    reset              {rst_n}
    scan               {scan_in* scan_out*}
    scan_enable        {scan_en}
}

# For a path into the slice the time outside is its arrival at the first
# pin inside, less the copy's mean register clock arrival. For a path out
# of it, the time outside is what the cycle leaves after the last pin
# inside, arrival and slack both counted: T + M - U - (A + S).
set crossing_paths 400
set boundary_report [open $prefix.boundary.rpt w]
foreach copy $copies {
    set copy_registers [dict get $level_arrivals $copy]
    set copy_mean [mean $copy_registers]

    # Clock pin of the copy, at the first cell inside
    set clock_load ""
    foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            set clock_load $pin
            break
        }
    }
    set pin_arrival [expr {$clock_load eq "" ? "" : [clock_arrival $clock_load]}]
    if {$pin_arrival eq ""} {
        error "flat timing: no clock arrival at the clock pin of $copy"
    }
    puts $summary [format "insertion %s pin %.1f registers %.1f count %d delay %.1f" $copy \
        $pin_arrival $copy_mean [llength $copy_registers] [expr {$copy_mean - $pin_arrival}]]

    set slice_side {}
    set top_side {}
    set grouped {}
    foreach {group patterns} $boundary_groups {
        foreach direction {input output} way {in out} {
            set pins {}
            foreach pattern $patterns {
                foreach pin [get_pins -quiet -filter "direction == $direction" $copy/$pattern] {
                    if {![dict exists $grouped [get_full_name $pin]]} {
                        dict set grouped [get_full_name $pin] $group
                        lappend pins $pin
                    }
                }
            }
            if {![llength $pins]} continue
            set constant 1
            foreach pin $pins {
                if {![is_constant $pin]} {
                    set constant 0
                    break
                }
            }

            foreach side {max min} check {setup hold} {
                set paths [find_timing_paths -through $pins -path_delay $side \
                    -group_path_count $crossing_paths -endpoint_path_count 1 -sort_by_slack]
                if {![llength $paths]} {
                    puts $summary "boundary $copy $group $way $check none [expr {$constant ? "constant" : "untimed"}]"
                    continue
                }

                set path [worst $paths]
                set slack [get_property $path slack]
                set ends "start [name [get_property $path startpoint]] end [name [get_property $path endpoint]]"

                # Clock pins are noted here and their arrivals asked for
                # later, after the last use of these paths.
                if {$check eq "setup"} {
                    foreach path $paths {
                        set launch  [launch_clock_pin $path]
                        set capture [get_property $path endpoint_clock_pin]
                        set slice_pin [expr {$way eq "in" ? $capture : $launch}]
                        set top_pin   [expr {$way eq "in" ? $launch : $capture}]
                        if {$slice_pin eq "" || $top_pin eq ""} continue
                        if {[get_name [get_property $path startpoint_clock]] ne "clk" ||
                            [get_name [get_property $path endpoint_clock]] ne "clk"} continue
                        if {![string match $copy/* [get_full_name $slice_pin]] ||
                            [lindex [split [get_full_name $top_pin] /] 0] in $copies} continue
                        dict set slice_side [get_full_name $slice_pin] [list $group $slice_pin]
                        dict set top_side [get_full_name $top_pin] [list $group $top_pin]
                    }
                }

                set line [format "boundary %s %s %s %s slack %.1f paths %d" $copy $group $way $check $slack [llength $paths]]
                set crossing [expr {$check eq "setup" && $mode eq "func" ? [crossing_arrival $pins $side $copy $way] : ""}]
                if {$crossing ne ""} {
                    if {$way eq "in"} {
                        set outside [expr {$crossing - $copy_mean}]
                    } else {
                        set outside [expr {$period + $copy_mean - $slice_uncertainty - $crossing - $slack}]
                    }
                    append line [format " crossing %.1f outside %.1f" $crossing $outside]
                }
                puts $summary "$line $ends"

                if {$group in {mesh bank d2d}} {
                    with_output_to_variable text {report_checks -through $pins -path_delay $side -format full_clock_expanded}
                    puts $boundary_report "$copy $group $way, $check\n$text"
                }
            }
        }
    }

    # Cross-level skew: the copy's port registers against the top's
    # registers at the other end of the same paths, both on clk
    foreach group [concat [dict keys $boundary_groups] all] {
        set inside {}
        set outside {}
        foreach {side_dict values} {slice_side inside top_side outside} {
            dict for {name entry} [set $side_dict] {
                lassign $entry pin_group pin
                if {$group eq "all" || $pin_group eq $group} {
                    lappend $values [clock_arrival $pin]
                }
            }
        }
        if {![llength $inside] || ![llength $outside]} {
            if {$group eq "all"} {
                puts $summary "skew $copy all none"
            }
            continue
        }
        set inside_mean  [mean $inside]
        set outside_mean [mean $outside]
        puts $summary [format "skew %s %s slice %.1f top %.1f skew %.1f registers %d %d" $copy $group \
            $inside_mean $outside_mean [expr {$inside_mean - $outside_mean}] [llength $inside] [llength $outside]]
    }
}
close $boundary_report

# ----------------------------------------------------------------------
# PHY paths
# ----------------------------------------------------------------------

# Every signal pin of the PHY, each with its worst setup and hold path. A
# pin without a path must be held constant by the mode or drive no cell.
set phys [lmap cell [get_cells -filter "ref_name == d2d_phy" *] {get_full_name $cell}]
if {[llength $phys] != 1} {
    error "flat timing: expected one d2d_phy instance, found [llength $phys]"
}
set phy [lindex $phys 0]
set phy_clock_pin [get_pins $phy/clk]
set phy_registers {}

set phy_report [open $prefix.phy.rpt w]
puts $phy_report [format "%-16s %-3s %-5s %8s %8s  %-40s %s" pin way check slack register startpoint endpoint]
foreach pin [get_pins $phy/*] {
    if {$pin eq $phy_clock_pin} continue
    set way [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set pin_name [get_property $pin name]
    foreach side {max min} check {setup hold} {
        if {$way eq "in"} {
            set path [worst [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack]]
        } else {
            set path [worst [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -sort_by_slack]]
        }
        if {$path eq ""} {
            if {[is_constant $pin]} {
                set reason constant
            } elseif {$way eq "out" && ![has_load $pin]} {
                set reason unloaded
            } else {
                set reason untimed
            }
            puts $summary "phy $pin_name $way $check none $reason"
            puts $phy_report [format "%-16s %-3s %-5s %8s" $pin_name $way $check $reason]
            continue
        }
        set slack [get_property $path slack]
        set start [name [get_property $path startpoint]]
        set end [name [get_property $path endpoint]]
        set register [expr {$way eq "in" ? [launch_clock_pin $path] : [get_property $path endpoint_clock_pin]}]
        set register_arrival [expr {$register eq "" ? "" : [clock_arrival $register]}]
        if {$register_arrival ne ""} {
            dict set phy_registers [get_full_name $register] $register_arrival
        }
        puts $summary [format "phy %s %s %s slack %.1f start %s end %s" $pin_name $way $check $slack $start $end]
        puts $phy_report [format "%-16s %-3s %-5s %8.1f %8s  %-40s %s" $pin_name $way $check $slack \
            [expr {$register_arrival eq "" ? "-" : [format %.1f $register_arrival]}] $start $end]
    }
}
close $phy_report

# The PHY's clock pin against its port registers, which hang on one branch
if {![dict size $phy_registers]} {
    error "flat timing: no register on a PHY path"
}
set registers_mean [mean [dict values $phy_registers]]
set phy_arrival [clock_arrival $phy_clock_pin]
puts $summary [format "phy_clock %s arrival %.1f registers %.1f count %d skew %.1f" $phy $phy_arrival \
    $registers_mean [dict size $phy_registers] [expr {$registers_mean - $phy_arrival}]]

foreach side {max min} check {setup hold} {
    report_checks -through [get_pins $phy/*] -path_delay $side -group_path_count 10 \
        -format full_clock_expanded > $prefix.phy_$check.rpt
}

puts $summary "end"
close $summary
