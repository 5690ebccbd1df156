# Leatherback-FRU: the specification's limits for the flat block fru.
# Corners are the kit's defaults: SS (0.63 V, 100 C) for setup, FF for hold, TT.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; the ceiling is twice that.
cells = 100000

[limits]
# Static IR drop of 3% per rail at 1.25 times the workload's power.
# The drop is linear in the load currents, so this is 3 / 1.25 = 2.4% at the workload's power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7, M8 and M9 for power.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR drop is judged at the slow corner, with the stated SRAM power.
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

# Clocks. The first entry that matches binds, so the shift-mode entry comes before the functional ones.
[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func", "capture", "bist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Ports. West: ingress link, 500 ps outside.
[[timing.port]]
name = "ingress_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# East: egress link and credits, 722 ps outside because the router arbitrates in the same cycle.
[[timing.port]]
name = "egress_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# South: AXI4-Lite, TAP and scan, half of their clock's period outside.
[[timing.port]]
name = ["s_axi_*", "tap_*", "scan_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port, clocks and resets included.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Outline: a rectangle at 1.5:1, long axis east-west.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Sustained force workload: 3.4 updates per cycle or more ('FIGURE updates_per_cycle N' from the workload run).
[[goal]]
figure = "bench_updates_per_cycle"
min = 3.4

# Latency from ingress port to bank write without contention or chaining ('FIGURE latency_cycles N').
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# Memory BIST on all ten macros, start to done ('FIGURE bist_cycles N').
[[goal]]
figure = "bench_max_bist_cycles"
max = 5000

# Outline fixed at RTL freeze: 337.338 by 224.910 um, which gives 54% utilization to the placed netlist
# before the clock tree.
[[goal]]
figure = "die_area_um2"
min = 75860
max = 75880
