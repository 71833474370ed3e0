# Despina-RGE partition (rge_partition), hardened four times at the top.
# Port budgets of the partition are derived in the specification, so they stand in signoff/rge_partition.toml.

kind = "block"
kit = "asap7"
cells = 50000                   # twice the estimate of 25,000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.5               # the partition's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline at 53% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 19500

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5
