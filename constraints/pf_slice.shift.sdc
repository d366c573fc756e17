# ----------------------------------------------------------------------
# pf_slice.shift.sdc    Slice constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Every scan flop shifts, so the tester holds the enable high throughout.
set_case_analysis 1 [get_ports scan_en]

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

# The tester drives and strobes every port against clk, half a period out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 5000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs

# rst_n comes from the top's synchronizer beside the pin, which shifts
# with its chain, and it reaches the readies and valids through one gate.
# Its budget is scaled from the functional 150 ps so that the path to an
# output keeps half a period.
set_input_delay  {*}$outside -max 1500 [get_ports rst_n]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
