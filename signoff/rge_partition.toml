include = ["signoff/rge_partition.limits.toml", "signoff/rge_partition.common.toml"]
design = "designs/rge_partition.json"

[files]
synth = "build/rge_partition/synth/rge_partition.v"
def = "build/rge_partition/final/rge_partition.def"
gds = "build/rge_partition/final/rge_partition.gds"

# four more register stages in the return path must break the 8-cycle bound at the partition's ports
[[fault]]
name = "return_extra_stages"
patch = "tests/faults/return_extra_stages.patch"
command = "make partition-bench-bound"
says = "bound 8"
