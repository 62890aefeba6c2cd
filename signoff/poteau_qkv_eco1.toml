# ============================================================================
# poteau_qkv_eco1.toml : sign-off configuration of ECO 1 (release 1.1)
# ============================================================================
include = "signoff/poteau_qkv.limits.toml"
design = "$build/eco1/design.json"
patience = 3

# clk and cfg_clk come from one source with aligned edges
related_clocks = [["clk", "cfg_clk"]]

[vars]
build = "build"

# ----------------------------------------------------------------------------
# Implementation files: the patched copy, its synthesis and the ECO's layout
# ----------------------------------------------------------------------------
[files]
synth = "$build/eco1/synth/poteau_qkv.v"
def   = "$build/eco1/final/poteau_qkv.def"
gds   = "$build/eco1/final/poteau_qkv.gds"

# ----------------------------------------------------------------------------
# Frozen: release 1.0's final layout
# ----------------------------------------------------------------------------
# The start cells that may change are the four gates of the old D-pin cones
# of u_config.irq and u_config.read_data[6], which the patched cones replace,
# and the clock tree gains the twelve new registers as sinks on its leaves.
[frozen]
start  = "$build/final/poteau_qkv.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_076082_", "_076449_", "_076450_", "_091431_",
          "u_config.irq_enable[3]$_DFFE_PP_", "u_config.sat_seen$_DFF_P_",
          "u_config.status_error[3]$_DFFE_PP_",
          "u_drain.operand_1_clamped$_DFFE_PP_", "u_drain.operand_2_clamped$_DFFE_PP_",
          "u_drain.requant_x_clamped$_DFFE_PP_", "u_drain.rotate_clamped$_DFF_P_",
          "u_drain.sat_recent$_DFF_P_", "u_drain.sat_tgl$_DFFE_PP_", "u_drain.sum_clamped$_DFF_P_",
          "u_drain.word_a_clamped$_DFFE_PP_", "u_drain.word_b_clamped$_DFFE_PP_"]
reason = "old D-pin cones of two rewired registers removed as dead logic; twelve new registers clocked from existing leaves"

# ----------------------------------------------------------------------------
# Goals of the ECO, from its change list: 277 copied gates, 12 registers,
# 26 tap buffers and 2 hold buffers added, the 4 gates of the old cones
# removed, no start cell moved or resized, and the nets of the new cells and
# of the rewired data and scan pins routed again
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 317

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 555

# ----------------------------------------------------------------------------
# Modes: the constraint files with the release's period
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
