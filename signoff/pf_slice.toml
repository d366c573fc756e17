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
# Macros
# ----------------------------------------------------------------------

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
