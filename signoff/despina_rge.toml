include = ["signoff/despina_rge.limits.toml", "signoff/despina_rge_bumps.toml", "signoff/despina_rge.common.toml"]
design = "design.json"

[vars]
# the routed partition's views; CI points this at the placed abstract
partition_views = "build/rge_partition/views"
partition_gds = "build/rge_partition/final/rge_partition.gds"
partition_report = "build/signoff/rge_partition/report.json"

[files]
synth = "build/despina_rge/synth/despina_rge.v"
def = "build/despina_rge/final/despina_rge.def"
gds = "build/despina_rge/final/despina_rge.gds"
