# Top level: four classification slices, statistics strip and host port
kind = "block"
kit = "asap7"

# Planned size, set so that the size check's ceiling (1.5 times) is twice the estimate of 30,000 cells of the top's own logic,
# since synthesis settings alone move the count by half
cells = 40000

# Clocks in each mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets in functional mode, as shares of each port's clock period
[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Tester budgets in the scan modes, every port
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Share of the 3% static drop: the top's grid, from its M7 pins to its own cells and the slices' pins
[limits]
ir_drop_pct = 1.5

# Memory power for the drop analysis, per instance
[power]
macro_mw.fakeregfile_128x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sustained throughput: one header per core cycle on every slice
[[goal]]
figure = "bench_headers_per_cycle"
min = 1.0

[[goal]]
figure = "headers_per_ns"
value = "bench_headers_per_cycle / period_ns"
min = 1.35

# Fixed latency from header pins to result pins, identical in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
