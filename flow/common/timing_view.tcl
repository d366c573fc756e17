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

# A model writer can count the clock port's driving cell into every arc,
# so the constraints are read with set_driving_cell switched off, in the
# files that they source as well. The slice's view of run S23 at SS came
# out the same with the driving cells left in.
rename set_driving_cell set_driving_cell_of_kit
proc set_driving_cell {args} {}
open_stage final $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_kit set_driving_cell

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/${level}_$view_corner.spef
read_spef $views/${level}_$view_corner.spef

write_timing_model -library_name ${level}_$view_corner -cell_name $level $views/${level}_$view_corner.lib

puts [format "view: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" \
    $level $view_corner [worst_slack -max] [worst_slack -min]]
