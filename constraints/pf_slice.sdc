# ----------------------------------------------------------------------
# pf_slice.sdc    Slice constraints for the implementation flow
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF. scan_en is left free here, so that shift
# paths through the clock gates are timed and get hold repair in the flow.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their cells carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Outputs drive the top's wires and port registers, so their edges are
# held to what a top-level buffer would give.
set_max_transition 80 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The flat timing check reads each -max budget from the line that sets it
# on $GROUP_inputs or $GROUP_outputs, so every budget keeps that form.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Mesh ports at the north end of the inner edge
set mesh_inputs  [get_ports -filter "direction == input"  mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay  {*}$outside -max 630 $mesh_inputs
set_input_delay  {*}$outside -min 0   $mesh_inputs
set_output_delay {*}$outside -max 620 $mesh_outputs
set_output_delay {*}$outside -min 0   $mesh_outputs

# The request valid reaches only the request queue's entry valid bits. It
# is a group of its own, so that flat timing measures its use apart, and
# its budget covers that use as the others do. This delay replaces the one
# set above for the port.
set mesh_request_valid_inputs [get_ports mesh_req_valid]
set_input_delay  {*}$outside -max 620 $mesh_request_valid_inputs

# Data-bank command on the outer edge
set bank_inputs  [get_ports -filter "direction == input"  bank_*]
set bank_outputs [get_ports -filter "direction == output" bank_*]
set_input_delay  {*}$outside -max 540 $bank_inputs
set_input_delay  {*}$outside -min 0   $bank_inputs
set_output_delay {*}$outside -max 480 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs

# Die-to-die agent in the spine
set d2d_inputs  [get_ports -filter "direction == input"  d2d_*]
set d2d_outputs [get_ports -filter "direction == output" d2d_*]
set_input_delay  {*}$outside -max 500 $d2d_inputs
set_input_delay  {*}$outside -min 0   $d2d_inputs
set_output_delay {*}$outside -max 500 $d2d_outputs
set_output_delay {*}$outside -min 0   $d2d_outputs

# Configuration and status
set control_inputs  [get_ports config_broadcast]
set control_outputs [get_ports status_*]
set_input_delay  {*}$outside -max 510 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs

# Reset. The readies and valids are forced low in the cycle that rst_n
# falls, so rst_n reaches the port outputs through one gate. The top
# drives each slice's rst_n from a register beside the pin, which leaves
# the small budget below.
set reset_inputs [get_ports rst_n]
set_input_delay  {*}$outside -max 150 $reset_inputs
set_input_delay  {*}$outside -min 0   $reset_inputs

# Scan
set scan_enable_inputs [get_ports scan_en]
set scan_inputs        [get_ports scan_in*]
set scan_outputs       [get_ports scan_out*]
set_input_delay  {*}$outside -max 500 $scan_enable_inputs
set_input_delay  {*}$outside -min 0   $scan_enable_inputs
set_input_delay  {*}$outside -max 560 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
