include = ["signoff/rge_partition_1200.limits.toml", "signoff/rge_partition_1200.common.toml"]
design = "designs/rge_partition_1200.json"

# the 1.2 GHz speed grade of the partition: revision 2's function, synthesized and laid out anew on the
# derived kit of the technology update, in the outline of the 1.1 GHz grade
[files]
synth = "build/rge_partition_1200/synth/rge_partition.v"
def = "build/rge_partition_1200/final/rge_partition.def"
gds = "build/rge_partition_1200/final/rge_partition.gds"

# derived kit: banned cells marked dont_use, M2 to M5 capacitance raised by 12%; SLVT is used by slack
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

# the die takes either grade in the same place: the partition keeps the 1.1 GHz grade's outline, while its
# pins, macros and grid may be placed again
[frozen]
start = "build/rge_partition_rev2/final/rge_partition.def"
keep = ["outline"]
reason = "the 1.2 GHz grade is a new layout of revision 2 in the partition outline of the 1.1 GHz grade; pins, macros, channels and grid may move where the grade's paths give a reason"

# four more register stages in the return path must break the 8-cycle bound at the partition's ports
[[fault]]
name = "return_extra_stages"
patch = "tests/faults/return_extra_stages.patch"
command = "make partition-bench-bound-rev2"
says = "bound 8"
