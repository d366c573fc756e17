# ----------------------------------------------------------------------
# constants.tcl    Constant slice outputs against the case analysis
# ----------------------------------------------------------------------

# A slice output that its timing view leaves without an arc must be held
# by the constraints' case analysis, and a pin with an arc must not be,
# because the analysis would hide its paths. The top's outputs that are
# constant as a result are listed for the structure check of sign-off.
set unheld {}
set hidden {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "pf_slice"} continue
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "direction == output"] {
        set arcs  [llength [get_timing_edges -to $pin]]
        set value [sta::pin_sim_logic_value $pin]
        if {!$arcs && $value eq "X"} {
            lappend unheld [get_full_name $pin]
        } elseif {$arcs && $value ne "X"} {
            lappend hidden [get_full_name $pin]
        }
    }
}

set constant_outputs {}
set file [open $reports/constant_outputs.txt w]
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set value [sta::pin_sim_logic_value $drivers]
    if {$value ne "X"} {
        puts $file "$port $value"
        lappend constant_outputs $port
    }
}
close $file
puts "constants: [llength $constant_outputs] constant outputs of the top, listed in $reports/constant_outputs.txt"

if {[llength $unheld]} {
    error "constants: [llength $unheld] slice outputs without an arc are not held, first [lindex $unheld 0]"
}
if {[llength $hidden]} {
    error "constants: [llength $hidden] slice outputs with arcs are held constant, first [lindex $hidden 0]"
}
