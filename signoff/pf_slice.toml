# ----------------------------------------------------------------------
# pf_slice.toml    Slice sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/pf_slice.limits.toml"
design  = "designs/pf_slice.json"

[files]
synth = "build/pf_slice/1_synth.v"
def   = "build/pf_slice/final.def"
gds   = "build/pf_slice/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pf_slice.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets, derived in the specification from the top's routes
# ----------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.15]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "bank_*"
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "d2d_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[timing.port]]
name      = "mesh_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "bank_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "d2d_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "config_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[power]
workload              = "test=workload"
macro_mw.fakeram_256x128 = 2.1
macro_mw.fakeram_256x64  = 1.26

[[macro]]
name  = "fakeram_256x128"
model = ["models/pf_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
