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

# The request valid is a group of its own in flat timing.
[[timing.port]]
name      = "mesh_req_valid"
modes     = ["func"]
input_ns  = [0.0, 0.62]

[[timing.port]]
name      = "mesh_*"
modes     = ["func"]
input_ns  = [0.0, 0.63]
output_ns = [0.0, 0.62]

[[timing.port]]
name      = "bank_*"
modes     = ["func"]
input_ns  = [0.0, 0.54]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "d2d_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "config_broadcast"
modes     = ["func"]
input_ns  = [0.0, 0.51]

[[timing.port]]
name      = "status_*"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.56]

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
workload              = "test=workload,seed=18"
macro_mw.fakeram_256x128 = 2.1
macro_mw.fakeram_256x64  = 1.26

[[macro]]
name  = "fakeram_256x128"
model = ["models/pf_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------

# Probe bits that no probe of the port sets, by the interface
# specification, section 3.2: kind bit 1 (kinds 0 and 1 only), the
# targets of the other port's agents, and the reserved bits
[[allow]]
what   = "constant_output"
names  = [
    "mesh_probe_data[43]", "mesh_probe_data[52]", "mesh_probe_data[53]",
    "mesh_probe_data[54]", "mesh_probe_data[55]", "mesh_probe_data[76]",
    "mesh_probe_data[77]", "mesh_probe_data[78]", "mesh_probe_data[79]",
    "mesh_probe_data[80]", "mesh_probe_data[81]", "mesh_probe_data[82]",
    "mesh_probe_data[83]", "mesh_probe_data[84]", "mesh_probe_data[85]",
    "mesh_probe_data[86]", "mesh_probe_data[87]", "mesh_probe_data[88]",
    "mesh_probe_data[89]", "mesh_probe_data[90]", "mesh_probe_data[91]",
    "mesh_probe_data[92]", "mesh_probe_data[93]", "mesh_probe_data[94]",
    "mesh_probe_data[95]", "d2d_probe_data[43]", "d2d_probe_data[44]",
    "d2d_probe_data[45]", "d2d_probe_data[46]", "d2d_probe_data[47]",
    "d2d_probe_data[48]", "d2d_probe_data[49]", "d2d_probe_data[50]",
    "d2d_probe_data[51]", "d2d_probe_data[76]", "d2d_probe_data[77]",
    "d2d_probe_data[78]", "d2d_probe_data[79]", "d2d_probe_data[80]",
    "d2d_probe_data[81]", "d2d_probe_data[82]", "d2d_probe_data[83]",
    "d2d_probe_data[84]", "d2d_probe_data[85]", "d2d_probe_data[86]",
    "d2d_probe_data[87]", "d2d_probe_data[88]", "d2d_probe_data[89]",
    "d2d_probe_data[90]", "d2d_probe_data[91]", "d2d_probe_data[92]",
    "d2d_probe_data[93]", "d2d_probe_data[94]", "d2d_probe_data[95]"
]
reason = "probe kinds are 0 and 1, a port's probe names only its own agents, and bits 95:76 are reserved (interface specification, section 3.2)"

[[allow]]
what   = "constant_output"
names  = [
    "mesh_rsp_out_data[63]", "d2d_rsp_out_data[63]"
]
reason = "bit 63 of a response out of the slice is reserved (interface specification, section 3.4)"

[[allow]]
what   = "unread_input"
names  = [
    "mesh_req_data[57]", "mesh_req_data[58]", "mesh_req_data[59]",
    "mesh_req_data[60]", "mesh_req_data[61]", "mesh_req_data[62]",
    "mesh_req_data[63]", "mesh_req_data[64]", "mesh_req_data[65]",
    "mesh_req_data[66]", "mesh_req_data[67]", "mesh_req_data[68]",
    "mesh_req_data[69]", "mesh_req_data[70]", "mesh_req_data[71]",
    "mesh_req_data[72]", "mesh_req_data[73]", "mesh_req_data[74]",
    "mesh_req_data[75]", "mesh_req_data[76]", "mesh_req_data[77]",
    "mesh_req_data[78]", "mesh_req_data[79]", "mesh_req_data[80]",
    "mesh_req_data[81]", "mesh_req_data[82]", "mesh_req_data[83]",
    "mesh_req_data[84]", "mesh_req_data[85]", "mesh_req_data[86]",
    "mesh_req_data[87]", "mesh_req_data[88]", "mesh_req_data[89]",
    "mesh_req_data[90]", "mesh_req_data[91]", "mesh_req_data[92]",
    "mesh_req_data[93]", "mesh_req_data[94]", "mesh_req_data[95]",
    "d2d_req_data[57]", "d2d_req_data[58]", "d2d_req_data[59]",
    "d2d_req_data[60]", "d2d_req_data[61]", "d2d_req_data[62]",
    "d2d_req_data[63]", "d2d_req_data[64]", "d2d_req_data[65]",
    "d2d_req_data[66]", "d2d_req_data[67]", "d2d_req_data[68]",
    "d2d_req_data[69]", "d2d_req_data[70]", "d2d_req_data[71]",
    "d2d_req_data[72]", "d2d_req_data[73]", "d2d_req_data[74]",
    "d2d_req_data[75]", "d2d_req_data[76]", "d2d_req_data[77]",
    "d2d_req_data[78]", "d2d_req_data[79]", "d2d_req_data[80]",
    "d2d_req_data[81]", "d2d_req_data[82]", "d2d_req_data[83]",
    "d2d_req_data[84]", "d2d_req_data[85]", "d2d_req_data[86]",
    "d2d_req_data[87]", "d2d_req_data[88]", "d2d_req_data[89]",
    "d2d_req_data[90]", "d2d_req_data[91]", "d2d_req_data[92]",
    "d2d_req_data[93]", "d2d_req_data[94]", "d2d_req_data[95]"
]
reason = "bits 95:57 of a request are reserved and ignored (interface specification, section 3.1)"

# An acknowledgement is matched by its conflict-buffer entry, kind and
# agent, so its address and reserved bits are not read.
[[allow]]
what   = "unread_input"
names  = [
    "mesh_rsp_in_data[12]", "mesh_rsp_in_data[13]", "mesh_rsp_in_data[14]",
    "mesh_rsp_in_data[15]", "mesh_rsp_in_data[16]", "mesh_rsp_in_data[17]",
    "mesh_rsp_in_data[18]", "mesh_rsp_in_data[19]", "mesh_rsp_in_data[20]",
    "mesh_rsp_in_data[21]", "mesh_rsp_in_data[22]", "mesh_rsp_in_data[23]",
    "mesh_rsp_in_data[24]", "mesh_rsp_in_data[25]", "mesh_rsp_in_data[26]",
    "mesh_rsp_in_data[27]", "mesh_rsp_in_data[28]", "mesh_rsp_in_data[29]",
    "mesh_rsp_in_data[30]", "mesh_rsp_in_data[31]", "mesh_rsp_in_data[32]",
    "mesh_rsp_in_data[33]", "mesh_rsp_in_data[34]", "mesh_rsp_in_data[35]",
    "mesh_rsp_in_data[36]", "mesh_rsp_in_data[37]", "mesh_rsp_in_data[38]",
    "mesh_rsp_in_data[39]", "mesh_rsp_in_data[40]", "mesh_rsp_in_data[41]",
    "mesh_rsp_in_data[42]", "mesh_rsp_in_data[43]", "mesh_rsp_in_data[44]",
    "mesh_rsp_in_data[45]", "mesh_rsp_in_data[46]", "mesh_rsp_in_data[47]",
    "mesh_rsp_in_data[48]", "mesh_rsp_in_data[49]", "mesh_rsp_in_data[50]",
    "mesh_rsp_in_data[51]", "mesh_rsp_in_data[52]", "mesh_rsp_in_data[53]",
    "mesh_rsp_in_data[54]", "mesh_rsp_in_data[55]", "mesh_rsp_in_data[56]",
    "mesh_rsp_in_data[57]", "mesh_rsp_in_data[58]", "mesh_rsp_in_data[59]",
    "mesh_rsp_in_data[60]", "mesh_rsp_in_data[61]", "mesh_rsp_in_data[62]",
    "mesh_rsp_in_data[63]", "d2d_rsp_in_data[12]", "d2d_rsp_in_data[13]",
    "d2d_rsp_in_data[14]", "d2d_rsp_in_data[15]", "d2d_rsp_in_data[16]",
    "d2d_rsp_in_data[17]", "d2d_rsp_in_data[18]", "d2d_rsp_in_data[19]",
    "d2d_rsp_in_data[20]", "d2d_rsp_in_data[21]", "d2d_rsp_in_data[22]",
    "d2d_rsp_in_data[23]", "d2d_rsp_in_data[24]", "d2d_rsp_in_data[25]",
    "d2d_rsp_in_data[26]", "d2d_rsp_in_data[27]", "d2d_rsp_in_data[28]",
    "d2d_rsp_in_data[29]", "d2d_rsp_in_data[30]", "d2d_rsp_in_data[31]",
    "d2d_rsp_in_data[32]", "d2d_rsp_in_data[33]", "d2d_rsp_in_data[34]",
    "d2d_rsp_in_data[35]", "d2d_rsp_in_data[36]", "d2d_rsp_in_data[37]",
    "d2d_rsp_in_data[38]", "d2d_rsp_in_data[39]", "d2d_rsp_in_data[40]",
    "d2d_rsp_in_data[41]", "d2d_rsp_in_data[42]", "d2d_rsp_in_data[43]",
    "d2d_rsp_in_data[44]", "d2d_rsp_in_data[45]", "d2d_rsp_in_data[46]",
    "d2d_rsp_in_data[47]", "d2d_rsp_in_data[48]", "d2d_rsp_in_data[49]",
    "d2d_rsp_in_data[50]", "d2d_rsp_in_data[51]", "d2d_rsp_in_data[52]",
    "d2d_rsp_in_data[53]", "d2d_rsp_in_data[54]", "d2d_rsp_in_data[55]",
    "d2d_rsp_in_data[56]", "d2d_rsp_in_data[57]", "d2d_rsp_in_data[58]",
    "d2d_rsp_in_data[59]", "d2d_rsp_in_data[60]", "d2d_rsp_in_data[61]",
    "d2d_rsp_in_data[62]", "d2d_rsp_in_data[63]"
]
reason = "an acknowledgement is matched by its entry, kind and agent, and bits 63:54 are reserved (interface specification, section 3.3)"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
