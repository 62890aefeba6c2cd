# ============================================================================
# poteau_qkv_lowpower_r14.toml : release 1.5's layout against release 1.4
# ============================================================================
# The equivalence of release 1.5's final netlist with release 1.4's synthesis,
# run as `signoff run signoff/poteau_qkv_lowpower_r14.toml --only equiv`.
# Release 1.5's own sign-off is poteau_qkv_lowpower.
include = "signoff/poteau_qkv_lowpower.limits.toml"
name = "poteau_qkv_lowpower_r14"
design = "$build/lowpower/design.json"
patience = 3

# clk and cfg_clk come from one source with aligned edges
related_clocks = [["clk", "cfg_clk"]]

# The final netlist comes from the layout stage named here: "final", or
# "floorplan" (-D stage=floorplan) to try the proof on the synthesis alone
[vars]
build = "build"
stage = "final"

# ----------------------------------------------------------------------------
# Implementation files: release 1.4's synthesis as the reference, release
# 1.5's layout
# ----------------------------------------------------------------------------
[files]
synth = "$build/eco2/synth/poteau_qkv.v"
def   = "$build/lowpower/$stage/poteau_qkv.def"
gds   = "$build/lowpower/final/poteau_qkv.gds"

# ----------------------------------------------------------------------------
# Modes: the release's constraint files and period
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "709" }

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

# Release 1.4 clocks each SRAM on every edge; release 1.5 passes an edge only
# while the SRAM's chip enable is high. An SRAM ignores an edge while its
# ce_in is low, and each gate's enable is the net on its SRAM's ce_in (the
# project's enable check), so the gates are held open here. The register
# gate of the pair offsets is proved as an enable.
[[inserted]]
hold   = { "*u_macro_clock_gate.u_cell/ENA" = 1 }
stage  = "layout"
reason = "the SRAM clock gates of release 1.5 are absent from release 1.4; an SRAM ignores an edge while ce_in, the gate's enable, is low"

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
