[[mode]]
name = "func"
sdc = ["constraints/rge_partition_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rge_partition_1200.shift.sdc"]

# port budgets of the 1.2 GHz grade, derived in the specification from the top's (Timing at the partition boundary):
# the requester ports keep 0.42 ns outside, since the top port budget of 0.36 ns is in ns and does not scale;
# the top-facing buses get 0.48 ns outside, where the 1.1 GHz grade gave them 0.55
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["rst_n", "lst_*", "val_*", "rel_*", "cfg_*", "evt_*", "sts_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# the top's register files, needed by the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# test_mode is part of the partition's interface, but only the top's reset synchronizers use it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top, where test_mode bypasses the synchronizers; the port stays so that every partition copy has the interface of the specification"
