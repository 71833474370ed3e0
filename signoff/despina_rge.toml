include = "signoff/despina_rge.limits.toml"
design = "design.json"

[vars]
# the routed partition's views; CI points this at the placed abstract
partition_views = "build/rge_partition/views"

[files]
synth = "build/despina_rge/synth/despina_rge.v"
def = "build/despina_rge/final/despina_rge.def"
gds = "build/despina_rge/final/despina_rge.gds"

[[mode]]
name = "func"
sdc = ["constraints/despina_rge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/despina_rge.shift.sdc"]

[[macro]]
name = "rge_partition"
lef = "$partition_views/rge_partition.lef"
gds = "build/rge_partition/final/rge_partition.gds"
lib = { slow = "$partition_views/rge_partition_SS.lib", typical = "$partition_views/rge_partition_TT.lib", fast = "$partition_views/rge_partition_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# scan ports in functional mode: held still by the tester, timed with a short outside delay
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[coverage.exclude]]
module = "rge_ni_port"
text = ["default: begin"]
reason = "the state register only ever holds its coded states, so no input reaches the default arm"

[[coverage.exclude]]
module = "rge_reset_ctrl"
text = ["default: begin"]
reason = "the state register only ever holds its coded states, so no input reaches the default arm"
