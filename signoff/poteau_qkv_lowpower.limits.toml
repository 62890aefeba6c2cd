# Poteau-QKV release 1.5 sign-off limits, from the specification
# The function, clocks, outline and pins are those of release 1.4. The
# macros and idle register banks are clock gated, and the layout is new,
# with spare cells for metal-only changes.
kind = "block"
kit = "asap7"
# Ceiling for synthesis, twice the estimate of about 80,000 cells; the
# command bars synthesized cells above 1.5 times this figure.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5, fakeram7_128x64 = 0.5, fakeram7_64x21 = 0.5, fakeram7_256x32 = 0.5 }

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets, functional mode
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "qry_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.709]
output_ns = [0.0, 0.709]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.709]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput: one layer, scaled to 64 lanes
[[goal]]
figure = "layer_cycles_at_64_lanes"
value = "bench_layer_cycles * bench_lanes / 64"
max = 100000

# Outline of release 1.0, kept so that the block drops into the same place
[[goal]]
figure = "die_area_um2"
max = 32750

# Energy of the workload run: release 1.4's 8,896 nJ less the macro clock
# power that gating removes, with about 7% left for the gates and the tree
[[goal]]
figure = "workload_energy_nj"
max = 5100

# Release 1.4's outline and pins stay as they are
[frozen]
start = "$build/eco2/final/poteau_qkv.def"
keep = ["ports", "pins", "pin_order", "outline"]
