include = ["signoff/rge_partition.limits.toml", "signoff/rge_partition.common.toml"]
design = "designs/rge_partition.json"

# the ECO changes no function, so the signed-off synthesis netlist stays the reference for equivalence
[files]
synth = "build/rge_partition/synth/rge_partition.v"
def = "build/rge_partition_eco/final/rge_partition.def"
gds = "build/rge_partition_eco/final/rge_partition.gds"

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
#   ports, pins, pin_order: the four partition instances at the top are placed against the signed-off
#     abstract, so the interface and every pin shape must stay as they were
#   outline: the die is fixed in the top's floorplan and in the locked die area
#   clock_tree: no banned cell lies in the tree, whose buffers are BUFx4 and larger, so the tree keeps its
#     cells, places and sinks, and the signed-off skew and insertion delay still hold
# left out:
#   logic, netlist: each banned AOI or OAI gate is replaced by a composition of other functions
#   placement, base_layers: the new cells are legalized among the old ones, which move
[frozen]
start = "build/rge_partition/final/rge_partition.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a technology ECO on the signed-off partition: the interface, the outline and the clock tree are held, while the replaced gates and the cells around them may change and move"

# size of the ECO, recorded without a bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

# four more register stages in the return path must break the 8-cycle bound at the partition's ports
[[fault]]
name = "return_extra_stages"
patch = "tests/faults/return_extra_stages.patch"
command = "make partition-bench-bound"
says = "bound 8"
