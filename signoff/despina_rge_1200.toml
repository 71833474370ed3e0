include = ["signoff/despina_rge_1200.limits.toml", "signoff/despina_rge_bumps.toml", "signoff/despina_rge_1200.common.toml"]
design = "designs/despina_rge_1200.json"

[vars]
partition_views = "build/rge_partition_1200/views"
partition_gds = "build/rge_partition_1200/final/rge_partition.gds"
partition_report = "build/signoff/rge_partition_1200/report.json"

# the 1.2 GHz speed grade of the top, with four partitions of the same grade: revision 2's function,
# synthesized and laid out anew on the derived kit, in the outline and pins of the 1.1 GHz grade
[files]
synth = "build/despina_rge_1200/synth/despina_rge.v"
def = "build/despina_rge_1200/final/despina_rge.def"
gds = "build/despina_rge_1200/final/despina_rge.gds"

# derived kit, as for the partition; SLVT is used by slack
[[corner]]
name = "SS"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*"]
rcx = "build/kit_eco/rcx_eco.rules"

[[corner]]
name = "TT"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*"]
rcx = "build/kit_eco/rcx_eco.rules"

[[corner]]
name = "FF"
lib = ["build/kit_eco/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_*", "build/kit_eco/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*"]
rcx = "build/kit_eco/rcx_eco.rules"

# the die takes either grade in the same place with the same pins in its abstract
[frozen]
start = "build/despina_rge_rev2/final/despina_rge.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a new layout of revision 2 in the outline, pin places and pin order of the 1.1 GHz grade, so that the die takes either grade in the same place"
