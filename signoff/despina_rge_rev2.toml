include = ["signoff/despina_rge.limits.toml", "signoff/despina_rge_bumps.toml", "signoff/despina_rge.common.toml"]
design = "designs/despina_rge_rev2.json"

[vars]
partition_views = "build/rge_partition_rev2/views"
partition_gds = "build/rge_partition_rev2/final/rge_partition.gds"
partition_report = "build/signoff/rge_partition_rev2/report.json"

# revision 2 of the top, patched in metal on the kit-update ECO's layout, with the revision-2 partition
[files]
synth = "build/rev2/synth/despina_rge/despina_rge.v"
def = "build/despina_rge_rev2/final/despina_rge.def"
gds = "build/despina_rge_rev2/final/despina_rge.gds"

# derived kit, as in the kit-update ECO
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
start = "build/despina_rge_eco/final/despina_rge.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "Pad", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "revision 2 is a metal-only change of function: spare gates already placed are joined to the logic by new wires on M1 to M4 and their vias, since the branches that reach the status register run about 100 um, and the base layers and every other layer stay as the kit-update ECO left them"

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
