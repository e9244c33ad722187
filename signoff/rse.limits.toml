# Centralia-RSE top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.0

# Core clock, functional and memory BIST at full speed
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Working-file port, adjacent neighbour to the north
[[timing.port]]
name = "wf_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# L2 channel to the south
[[timing.port]]
name = "l2_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Branch/frame port from the front end, across the core
[[timing.port]]
name = "br_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.640]

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput at the working-file port and on L2
[[goal]]
figure = "bench_wf_spill_regs_per_cycle"
min = 4.0

[[goal]]
figure = "bench_wf_fill_regs_per_cycle"
min = 4.0

[[goal]]
figure = "bench_l2_write_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_l2_read_beats_per_cycle"
min = 1.0

# Latencies without contention
[[goal]]
figure = "bench_return_latency_cycles"
max = 6

[[goal]]
figure = "bench_mispredict_latency_cycles"
max = 5

# Full memory BIST run
[[goal]]
figure = "bench_bist_cycles"
max = 6500

# Outline at RTL freeze: 52% starting utilization of the synthesized cells and macros, 5:1
[[goal]]
figure = "die_area_um2"
max = 28187
