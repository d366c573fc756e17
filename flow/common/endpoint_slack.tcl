# ----------------------------------------------------------------------
# endpoint_slack.tcl    Slack at every endpoint of a stage
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/stage_timing.tcl

# Wires and constraints as the stage's timing report reads them
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode $::env(MODE)
set sdc [expr {$mode eq "flow" ? $::env(SDC_FILE) : "constraints/$level.$mode.sdc"}]
if {![file exists $build_dir/$stage.odb]} {
    error "endpoint_slack: no $build_dir/$stage.odb"
}
open_timed_stage $stage $sdc
if {![routed]} {
    error "endpoint_slack: $stage is not routed"
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# One line an endpoint, corner and side, in ps. An endpoint in several
# path groups keeps its worst slack, as sign-off's table does.
set table $reports/$stage.$mode.endpoint_slack
set file [open $table.new w]
puts $file "corner\tside\tendpoint\tslack_ps"
foreach corner $corners {
    foreach side {max min} {
        set worst [dict create]
        foreach path [find_timing_paths -path_delay $side {*}[corner_option $corner] \
                          -group_path_count 10000000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
        if {![dict size $worst]} {
            error "endpoint_slack: no $side path at corner $corner"
        }
        dict for {pin slack} $worst {
            puts $file [format "%s\t%s\t%s\t%.3f" $corner $side $pin $slack]
        }
        puts "endpoint_slack: $corner $side [dict size $worst] endpoints"
    }
}
close $file
file rename -force $table.new $table
