# ----------------------------------------------------------------------
# pf_top-eco1.toml    Sign-off of the top with the 1.1 ECO slice
# ----------------------------------------------------------------------

# The top of release 1.1 is the routed top of release 1.0, unchanged, with
# the ECO slice's views, GDS and RTL. Its settings are the 1.0 top's.
include  = ["signoff/pf_top.limits.toml", "signoff/pf_top.power.toml"]
design   = "designs/pf_top-eco1.json"
patience = 3

[files]
synth = "build/pf_top/1_synth.v"
def   = "build/pf_top/final.def"
gds   = "build/pf_top_eco1/final.gds"

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# The top's layout is the final DEF of release 1.0 itself, so nothing in
# it can differ, and it needs no [frozen] table. Only the slices' layouts
# inside its GDS are the ECO's.

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pf_top.shift.sdc"]

# ----------------------------------------------------------------------
# Ports not named in the limits
# ----------------------------------------------------------------------

# Scan data only moves in shift mode, so its functional budget is small.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The PHY draws 150 mA and each remote-table SRAM 1.8 mA, at the typical
# corner's 0.7 V. The supplies are fed under the assumed bumps, whose
# points the floorplan stage writes.
[power]
workload                = "test=workload"
macro_mw.d2d_phy        = 105
macro_mw.fakeram_256x64 = 1.26

[[rebuilt]]
committed = "signoff/pf_top.power.toml"
built     = "build/pf_top/reports/power_sources.toml"

# ----------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------

[[macro]]
name = "pf_slice"
lef    = "build/pf_slice_eco1/views/pf_slice.lef"
gds    = "build/pf_slice_eco1/final.gds"
lib    = { slow = "build/pf_slice_eco1/views/pf_slice_ss.lib", typical = "build/pf_slice_eco1/views/pf_slice_tt.lib", fast = "build/pf_slice_eco1/views/pf_slice_ff.lib" }
report = "build/signoff/pf_slice-eco1/report.json"

[[macro]]
name  = "d2d_phy"
lef   = "views/d2d_phy.lef"
lib   = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["models/d2d_link_pkg.sv", "models/d2d_phy.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/pf_sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Constant and unread ports
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only (interface specification, section 8), and both have bit 0 clear"

[[allow]]
what   = "unread_input"
names  = [
    "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
    "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]",
    "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
    "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
    "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]",
    "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]",
    "axi_wstrb[3]"
]
reason = "the writable bits are CONTROL 1:0 and ERROR 8:0, so no write reads a higher bit or its strobe (interface specification, section 8)"

# ----------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized on clk by two flops"
