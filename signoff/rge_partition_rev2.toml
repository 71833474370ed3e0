include = ["signoff/rge_partition.limits.toml", "signoff/rge_partition.common.toml"]
design = "designs/rge_partition_rev2.json"

# revision 2 of the partition, patched in metal on the kit-update ECO's layout
# the netlist synthesized from the revision-2 RTL is the reference for equivalence
[files]
synth = "build/rev2/synth/rge_partition/rge_partition.v"
def = "build/rge_partition_rev2/final/rge_partition.def"
gds = "build/rge_partition_rev2/final/rge_partition.gds"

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
#   ports, pins, pin_order, outline: the interface and the die, as in the kit-update ECO
#   clock_tree: the patch joins no clock net and adds no flop
#   base_layers: the patch uses spare gates placed in revision 1, so every cell, fill included, stays where it was
# layers: every routing and cut layer that the patch does not touch
[frozen]
start = "build/rge_partition_eco/final/rge_partition.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "revision 2 is a metal-only change of function: spare gates already placed are joined to the logic by new wires on M1 to M3 and their vias, and the base layers and every other layer stay as the kit-update ECO left them"

# size of the patch, recorded without a bound
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# four more register stages in the return path must break the 8-cycle bound at the partition's ports
[[fault]]
name = "return_extra_stages"
patch = "tests/faults/return_extra_stages.patch"
command = "make partition-bench-bound-rev2"
says = "bound 8"
