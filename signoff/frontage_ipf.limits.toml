# Frontage-IPF sign-off limits, from the block specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed instances. This is the ceiling, twice the estimate.
cells = 100000

[limits]
# 3% per rail at 1.25 times peak power. Static drop scales with current, so 3 / 1.25 at the workload's power.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# SRAM power with an access every cycle at 1.1 GHz
[power.macro_mw]
fakeram_256x64 = 1.4
fakeram_256x128 = 2.6
fakeram7_256x32 = 0.9

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# West edge, fetch unit adjacent
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East edge, L2 across the core
[[timing.port]]
name = "prefetch*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North edge, AHB-Lite from the fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_records_per_kcycle"
min = 1000

[[goal]]
figure = "bench_prefetches_per_kcycle"
min = 2000

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 52% starting utilization of the freeze synthesis,
# core 250.29 x 166.86 um (1.5:1) in a die of 256.77 x 171.18 um
[[goal]]
figure = "die_area_um2"
min = 43900
max = 43960
