# ----------------------------------------------------------------------
# pf_top.common.sdc    Top clocks, variation and port budgets
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk -period 952 [get_ports clk]

# axi_clk is clk passed by the AXI clock gate on every second edge. It is
# defined on the gate cell's output, found by its master and its wrapper.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_gate*]
if {[llength $axi_gate] != 1} {
    error "pf_top.sdc: expected one clock-gate cell in u_axi_gate, found [llength $axi_gate]"
}
set axi_gate_out [get_pins -of_objects $axi_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_out

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk}]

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

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set axi_side  [at_mean_arrival axi_clk]

# Mesh ports on the north edge
set mesh_inputs  [get_ports -filter "direction == input"  mesh*]
set mesh_outputs [get_ports -filter "direction == output" mesh*]
set_input_delay  {*}$core_side -max 430 $mesh_inputs
set_input_delay  {*}$core_side -min 0   $mesh_inputs
set_output_delay {*}$core_side -max 430 $mesh_outputs
set_output_delay {*}$core_side -min 0   $mesh_outputs

# Data-bank ports on the west and east edges
set bank_inputs  [get_ports -filter "direction == input"  bank*]
set bank_outputs [get_ports -filter "direction == output" bank*]
set_input_delay  {*}$core_side -max 380 $bank_inputs
set_input_delay  {*}$core_side -min 0   $bank_inputs
set_output_delay {*}$core_side -max 380 $bank_outputs
set_output_delay {*}$core_side -min 0   $bank_outputs

# AXI4-Lite, on axi_clk registers only. Write data and strobe bits that no
# register holds are unread, so no register gives them a clock arrival to
# count from, and their budget is held against the clock alone.
set axi_inputs  {}
set axi_unread  {}
foreach port [get_ports -filter "direction == input" axi_*] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} {
        lappend axi_inputs $port
    } else {
        lappend axi_unread $port
    }
}
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_side -max 950 $axi_inputs
set_input_delay  {*}$axi_side -min 0   $axi_inputs
if {[llength $axi_unread]} {
    set_input_delay -clock axi_clk -max 950 $axi_unread
    set_input_delay -clock axi_clk -min 0   $axi_unread
}
set_output_delay {*}$axi_side -max 950 $axi_outputs
set_output_delay {*}$axi_side -min 0   $axi_outputs

# AXI clock phase, sampled by a clk register
set_input_delay {*}$core_side -max 500 [get_ports aclken]
set_input_delay {*}$core_side -min 0   [get_ports aclken]

# Test controls and scan. Scan data moves only in shift mode, where the
# budgets are half of 10 ns, so the functional budget of the scan pins is
# set small to leave the top's route to the lower slices its time.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_side -max 500 $test_inputs
set_input_delay  {*}$core_side -min 0   $test_inputs
set_input_delay  {*}$core_side -max 100 [get_ports scan_in*]
set_input_delay  {*}$core_side -min 0   [get_ports scan_in*]
set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0   [get_ports scan_out*]

# Error interrupt
set_output_delay {*}$core_side -max 500 [get_ports irq_error]
set_output_delay {*}$core_side -min 0   [get_ports irq_error]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets are asynchronous at the ports and enter two-flop
# synchronizers on clk. The input delay of 0 only marks the paths as
# constrained. The bound of one clk period, counted without clock latency,
# keeps the wire to the first stage short. Functional mode checks no hold
# on them, but the flow does, because scan shift times every port.
set resets [get_ports {rst_n rst_axi_n}]
set_input_delay {*}$core_side 0 $resets
set_max_delay 952 -ignore_clock_latency -from $resets
