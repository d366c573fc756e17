# ----------------------------------------------------------------------
# pf_top.limits.toml    Top sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 56000                       # ceiling: twice the 28,000-cell estimate

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.905              # 525 MHz, clk divided by 2
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "mesh*"
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name      = "bank*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.950]
output_ns = [0.0, 0.950]

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

# The 2% static drop per rail is shared with the slices, since drops add.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Lookups plus updates per 1000 cycles per lookup bank, every source saturated.
[[goal]]
figure = "bench_bank_ops_per_kcycle"
min    = 900
