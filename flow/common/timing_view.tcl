# ----------------------------------------------------------------------
# timing_view.tcl    Liberty and parasitics of a level at one corner
# ----------------------------------------------------------------------

# One corner is loaded in this session. With several, every view took the
# slow corner's clock-to-output, which hides hold misses at the top.
source flow/common/setup.tcl

if {[llength $corners] != 1} {
    error "timing view: load one corner, not $corners"
}
set view_corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

# The clock port's driving cell would be counted into every arc of the
# model, so the view is written from the constraints without drivers.
set source [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\M}]
close $source
set sdc $views/$level.timing_view.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file

open_stage final $sdc

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/${level}_$view_corner.spef
read_spef $views/${level}_$view_corner.spef

write_timing_model -library_name ${level}_$view_corner -cell_name $level $views/${level}_$view_corner.lib

puts [format "view: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" \
    $level $view_corner [worst_slack -max] [worst_slack -min]]
