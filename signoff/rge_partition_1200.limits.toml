# Despina-RGE partition (rge_partition), 1.2 GHz speed grade, hardened four times at the top.
# Port budgets of the partition are derived in the specification, so they stand in signoff/rge_partition_1200.toml.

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
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# same outline as the 1.1 GHz grade, so that the die takes either grade in the same place
[[goal]]
figure = "die_area_um2"
max = 19500

# macro figures of the specification at 1.1 GHz, scaled to the 1.2 GHz core clock
[power]
macro_mw.fakeram_256x64 = 2.73
macro_mw.fakeram7_256x32 = 1.64
