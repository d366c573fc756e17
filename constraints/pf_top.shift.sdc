# ----------------------------------------------------------------------
# pf_top.shift.sdc    Top constraints, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# In test mode the AXI clock gate passes every clk edge through its test
# enable, so axi_clk is not defined and every register is on clk.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The tester holds shift and test mode high for the whole load.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Constant slice outputs
# ----------------------------------------------------------------------

source constraints/pf_top.constants.sdc

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, and the PHY's views are equal at
# every corner, so both carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */d2d_phy}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_* */d2d_phy}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The tester drives and strobes every port against clk, half a period out,
# the resets included, since they stay inactive through a shift.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$tester -max 5000 $data_inputs
set_input_delay  {*}$tester -min 0    $data_inputs
set_output_delay {*}$tester -max 5000 [all_outputs]
set_output_delay {*}$tester -min 0    [all_outputs]
