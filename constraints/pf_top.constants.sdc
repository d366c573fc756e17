# ----------------------------------------------------------------------
# pf_top.constants.sdc    Case analysis of the constant slice outputs
# ----------------------------------------------------------------------

# The slices tie the message bits below to 0, as the interface
# specification defines them (sections 3.2 and 3.4): the high bit of the
# probe kind, the targets of the other side, the reserved bits. Their pins
# have no arc in the slice's timing view, so case analysis gives the timer
# their value, and the ports and spine registers behind them are constants
# rather than unconstrained endpoints.
foreach {pin high low} {
    mesh_probe_data    43 43
    mesh_probe_data    55 52
    mesh_probe_data    95 76
    mesh_rsp_out_data  63 63
    d2d_probe_data     43 43
    d2d_probe_data     51 44
    d2d_probe_data     95 76
    d2d_rsp_out_data   63 63
} {
    for {set bit $low} {$bit <= $high} {incr bit} {
        set_case_analysis 0 [get_pins "u_slice*/$pin\[$bit\]"]
    }
}
