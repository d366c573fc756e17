# ----------------------------------------------------------------------
# place.tcl    Stage 4: electrical repair and detailed placement
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/figures.tcl

open_stage 3_global_place $::env(SDC_FILE)
run_hook place

# Input port buffers
# Each input's own buffer is kept as inserted and fixed beside its pin, so
# that the level above drives a small pin load over its long routes. Left
# to repair, they were upsized and drawn towards their loads, which gave a
# mesh pin 15 fF.
set core [[block] getCoreArea]
set kept_buffers {}
foreach port [get_ports -filter "direction == input"] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
        continue
    }
    set cell [get_cells -of_objects $loads]
    if {![string match BUF* [get_property $cell ref_name]]} {
        continue
    }
    set inst [[block] findInst [get_full_name $cell]]
    set master [$inst getMaster]
    set box [[[block] findBTerm [get_full_name $port]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    set_dont_touch $cell
    lappend kept_buffers $inst
}
detailed_placement
foreach inst $kept_buffers {
    $inst setPlacementStatus FIRM
}
puts "figure: 4_place kept_input_buffers [llength $kept_buffers]"

# Ideal clock until the tree is built, with an estimated slew at the pins.
set_clock_transition $clock_slew_estimate [all_clocks]

estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair on the placement estimate, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_place

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

report_figures 4_place
report_cell_usage > $reports/4_place.cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -format full > $reports/4_place.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full > $reports/4_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.rpt
