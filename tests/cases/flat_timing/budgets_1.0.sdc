# ----------------------------------------------------------------------
# budgets_1.0.sdc    Slice port budgets of release 1.0
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 600 $mesh_inputs
set_input_delay  {*}$outside -max 600 $mesh_request_valid_inputs
set_output_delay {*}$outside -max 600 $mesh_outputs
set_input_delay  {*}$outside -max 480 $bank_inputs
set_output_delay {*}$outside -max 480 $bank_outputs
set_input_delay  {*}$outside -max 500 $d2d_inputs
set_output_delay {*}$outside -max 500 $d2d_outputs
set_input_delay  {*}$outside -max 500 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_input_delay  {*}$outside -max 150 $reset_inputs
set_input_delay  {*}$outside -max 500 $scan_enable_inputs
set_input_delay  {*}$outside -max 400 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
