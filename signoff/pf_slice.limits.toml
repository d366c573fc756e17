# ----------------------------------------------------------------------
# pf_slice.limits.toml    Slice sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 136000                      # ceiling: twice the 68,000-cell estimate

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]     # hold, setup

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------

# The 2% static drop per rail is shared with the top, since drops add.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Lookups plus updates per 1000 cycles per lookup bank, every source saturated.
[[goal]]
figure = "bench_bank_ops_per_kcycle"
min    = 900

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Frozen with the RTL: the square die that 62% utilization gives.
[[goal]]
figure = "die_area_um2"
min    = 77300
max    = 78600
