# ============================================================================
# poteau_qkv_corereset.toml : sign-off configuration of release 1.6
# ============================================================================
include = "signoff/poteau_qkv_lowpower.limits.toml"
name = "poteau_qkv_corereset"
design = "$build/corereset/design.json"
patience = 3

# clk and cfg_clk come from one source, cfg_clk within the arrival window
# that the functional constraints take
related_clocks = [["clk", "cfg_clk"]]

[vars]
build = "build"

# ----------------------------------------------------------------------------
# Implementation files: release 1.6's patched copy, its synthesis and its own
# layout; the frozen outline and pins are release 1.4's (limits)
# ----------------------------------------------------------------------------
[files]
synth = "$build/corereset/synth/poteau_qkv.v"
def   = "$build/corereset/final/poteau_qkv.def"
gds   = "$build/corereset/final/poteau_qkv.gds"

# ----------------------------------------------------------------------------
# Modes: the release's constraint files and period
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "709", CFG_CLK_EARLY = "20", CFG_CLK_LATE = "70" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLOCK_PERIOD = "709" }

# ----------------------------------------------------------------------------
# Macros (kit views, own simulation models)
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Test logic added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains are stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the cfg_clk tree to the clk tree"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast",
          "s_axil_bresp[0]", "s_axil_rresp[0]",
          "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "every KV write is one INCR beat of 32 bytes; the slave answers only OKAY or SLVERR; no register is wider than 28 bits"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "SLVERR and DECERR are one error; registers are word aligned, take every write whole and ignore protection; no register is wider than 28 bits"
