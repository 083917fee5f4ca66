# Classification slice: one per 800GbE port, hardened once and placed four times
kind = "block"
kit = "asap7"

# Planned size, set so that the size check's ceiling (1.5 times) is twice the estimate of 60,000 cells,
# since synthesis settings alone move the count by half
cells = 80000

# Core clock in each mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Share of the 3% static drop: the slice's own grid, from its M6 pins down
[limits]
ir_drop_pct = 1.5

# Memory power for the drop analysis, per instance
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"
