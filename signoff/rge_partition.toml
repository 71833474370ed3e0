include = ["signoff/rge_partition.limits.toml", "signoff/rge_partition.common.toml"]
design = "designs/rge_partition.json"

[files]
synth = "build/rge_partition/synth/rge_partition.v"
def = "build/rge_partition/final/rge_partition.def"
gds = "build/rge_partition/final/rge_partition.gds"
