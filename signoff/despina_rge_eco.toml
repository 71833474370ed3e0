include = ["signoff/despina_rge.limits.toml", "signoff/despina_rge_bumps.toml", "signoff/despina_rge.common.toml"]
design = "design.json"

# the partition as taken through its own ECO
[vars]
partition_views = "build/rge_partition_eco/views"
partition_gds = "build/rge_partition_eco/final/rge_partition.gds"
partition_report = "build/signoff/rge_partition_eco/report.json"

# the ECO changes no function, so the signed-off synthesis netlist stays the reference for equivalence
[files]
synth = "build/despina_rge/synth/despina_rge.v"
def = "build/despina_rge_eco/final/despina_rge.def"
gds = "build/despina_rge_eco/final/despina_rge.gds"

# derived kit: banned cells marked dont_use, M2 to M5 capacitance raised by 12%
# the layout uses LVT and RVT cells only, which are the flavours that the flow reads
[[corner]]
name = "SS"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*"]
rcx = "build/kit_eco/rcx_eco.rules"

[[corner]]
name = "TT"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*"]
rcx = "build/kit_eco/rcx_eco.rules"

[[corner]]
name = "FF"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_*"]
rcx = "build/kit_eco/rcx_eco.rules"

# kept:
#   ports, pins, pin_order: the block's interface to the cluster and the network, and its pin places on the
#     south and east edges, are fixed by the integration of the eight engines
#   outline: the strip's die is fixed in the chip floorplan and in the locked die area
#   clock_tree: no banned cell lies in the tree, whose buffers are BUFx4 and larger, so the tree keeps its
#     cells, places and sinks, and the signed-off skew and insertion delay still hold
# left out:
#   logic, netlist: each banned AOI or OAI gate is replaced by a composition of other functions
#   placement, base_layers: the new cells are legalized among the old ones, which move
[frozen]
start = "build/despina_rge/final/despina_rge.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a technology ECO on the signed-off top: the interface, the outline and the clock tree are held, while the replaced gates and the cells around them may change and move"

# size of the ECO, recorded without a bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
