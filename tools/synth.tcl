# ----------------------------------------------------------------------
# synth.tcl    Synthesis of one level to a gate netlist
# ----------------------------------------------------------------------

# Settings come from the environment, as tools.mk passes them.
set level  $::env(LEVEL)
set output $::env(SYNTH_OUTPUT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first Liberty file sets the units, so the slow RVT cells lead and the
# macros' views, written in ns and pF, come last.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach library $::env(CELL_LEFS) {
    read_lef -library $library
}
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set sources  {}
set includes {}
set defines  {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    regsub {(//|#).*$} $line "" line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
            lappend includes -include [string trimright $folder +]
        } elseif {[regexp {^\+define\+(.+)$} $word -> name]} {
            lappend defines -define [string trimright $name +]
        } else {
            lappend sources $word
        }
    }
}
close $list

# Registers keep their source names one to one, because the RTL check of
# sign-off pairs them by name and can't follow joined or dropped registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$includes {*}$defines {*}$sources

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates that the RTL places stay as written, always-enabled ones too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates kept as instantiated"

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $output
report_cell_usage -flat > [file rootname $output].cells.rpt
report_design_area      > [file rootname $output].area.rpt
report_checks -path_count 20 -format full > [file rootname $output].timing.rpt
report_wns > [file rootname $output].wns.rpt
report_tns >> [file rootname $output].wns.rpt
