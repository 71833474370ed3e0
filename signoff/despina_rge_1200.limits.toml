# Despina-RGE top (despina_rge), 1.2 GHz speed grade, with four rge_partition blocks of the same grade.

kind = "block"
kit = "asap7"
cells = 22000                   # twice the estimate of 11,000 for the top's own logic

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
ir_drop_pct = 2.0               # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833            # crossing bound: the shorter period, so Gray pointer bits keep their order

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_ni"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_axi"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_ni"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ni_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["ni_*", "axi_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# 3.2 indices a core cycle at 1.2 GHz, with the network link still at 1.0 GHz
[[goal]]
figure = "bench_indices_per_cycle"
min = 3.2

# same outline and edges as the 1.1 GHz grade, so that the die takes either grade in the same place
[[goal]]
figure = "die_area_um2"
max = 97000

# macro figures of the specification at 1.1 GHz, scaled to the 1.2 GHz core clock
[power]
macro_mw.fakeram7_256x32 = 1.64
macro_mw.fakeregfile_64x64 = 1.31
