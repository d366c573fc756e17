# ----------------------------------------------------------------------
# abstract.tcl    Abstract, netlist and constraints of a hardened level
# ----------------------------------------------------------------------

source flow/common/setup.tcl

open_stage final $::env(SDC_FILE)

set views $build_dir/views
file mkdir $views

# Every layer that the level uses is blocked over its whole area, so the
# level above routes over it only on higher layers.
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_verilog -remove_cells $fill_cells $views/$level.v
write_sdc $views/$level.sdc
