# ----------------------------------------------------------------------
# pf_top.sdc    Top constraints for the implementation flow
# ----------------------------------------------------------------------

# scan_en and test_mode are left free here, so that the clock gates pass
# edges in the timer and shift paths get hold repair. The sign-off modes
# hold both by case analysis.
source constraints/pf_top.common.sdc

# scan_en and test_mode change only between tests, under the 10 ns shift
# clock, and each sign-off mode holds both constant. Their own paths are
# given ten clk periods here, the shift period, with hold at the launch
# edge as usual, so that the scan enable tree and the clock gates' test
# enables stay timed without holding the 952 ps period. Both counts are
# in launch cycles, because the paths into axi_clk registers would else
# take their hold edge from the slower capture clock.
set test_controls [get_ports {scan_en test_mode}]
set_multicycle_path -setup -start 10 -from $test_controls
set_multicycle_path -hold  -start 9  -from $test_controls

# Scan shift strobes the AXI4-Lite outputs against the mean clk arrival,
# which the registers behind the AXI clock gate lead, so their hold is
# checked against it here too and repaired in the flow.
set_output_delay {*}$core_side -min 0 -add_delay [get_ports -filter "direction == output" axi_*]

# Flat timing counts the outputs from the mean clock arrival over the
# registers of both levels, and there irq_error and the AXI4-Lite outputs
# missed hold at FF by up to 9.7 ps (run R25), where the flow read them
# some 20 ps clear against the top's own mean. They have over 700 ps of
# setup room, so the flow holds them to a 40 ps hold requirement outside.
set output_hold_margin 40
set margin_outputs [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi_side  -min -$output_hold_margin $margin_outputs
set_output_delay {*}$core_side -min -$output_hold_margin -add_delay $margin_outputs
set_output_delay {*}$core_side -min -$output_hold_margin [get_ports irq_error]

# The flow's final report read hold on an AXI4-Lite input 14.6 ps below
# what the ECO stage's own extraction read for the same path (-5.7 against
# +8.9 ps at FF, run R33). Those paths have half an axi_clk period of
# setup room, so the flow repairs their hold 15 ps beyond the requirement.
set input_hold_margin 15
set_input_delay {*}$axi_side -min -$input_hold_margin $axi_inputs
