# ----------------------------------------------------------------------
# clock_faster.func.sdc    Functional constraints with clk at 700 ps
# ----------------------------------------------------------------------

source constraints/pf_top.func.sdc

create_clock -name clk -period 700 [get_ports clk]
