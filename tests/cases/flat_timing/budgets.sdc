# ----------------------------------------------------------------------
# budgets.sdc    Slice port budgets that the summary cases judge against
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 650 $mesh_inputs
set_input_delay  {*}$outside -max 620 $mesh_request_valid_inputs
set_output_delay {*}$outside -max 620 $mesh_outputs
set_input_delay  {*}$outside -max 570 $bank_inputs
set_output_delay {*}$outside -max 480 $bank_outputs
set_input_delay  {*}$outside -max 500 $d2d_inputs
set_output_delay {*}$outside -max 550 $d2d_outputs
set_input_delay  {*}$outside -max 500 $control_inputs
set_output_delay {*}$outside -max 520 $control_outputs
set_input_delay  {*}$outside -max 150 $reset_inputs
set_input_delay  {*}$outside -max 500 $scan_enable_inputs
set_input_delay  {*}$outside -max 560 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
