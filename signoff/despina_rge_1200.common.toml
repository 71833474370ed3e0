[[mode]]
name = "func"
sdc = ["constraints/despina_rge_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/despina_rge_1200.shift.sdc"]

[[macro]]
name = "rge_partition"
lef = "$partition_views/rge_partition.lef"
gds = "$partition_gds"
report = "$partition_report"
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

# clock-domain crossings: gray pointers of the two network fifos and the flush handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.read_gray", "u_fifo_in.write_gray", "u_fifo_out.read_gray", "u_fifo_out.write_gray", "u_ni_port.draining", "u_ni_port.flush_ack", "u_ni_port.flush_pending", "u_reset_ctrl.flush_request"]
reason = "fifo pointers cross in gray code through two-stage synchronizers; the flush request, acknowledge, pending and draining flags are levels of a four-phase handshake"

# resets: each port reset is released through its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ni_n", "rst_axi_n"]
modes = ["func"]
reason = "asserted asynchronously and released through rge_reset_sync in the domain of the reset"

# the registers are 16 bits wide, so the upper half of each write is not read
[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every register is at most 16 bits wide (see the register map), so write data bits 31 to 16 and their byte strobes are ignored, as AXI4-Lite allows for a 32-bit bus"

[[coverage.exclude]]
module = "rge_ni_port"
text = ["default: begin"]
reason = "the state register only ever holds its coded states, so no input reaches the default arm"

[[coverage.exclude]]
module = "rge_reset_ctrl"
text = ["default: begin"]
reason = "the state register only ever holds its coded states, so no input reaches the default arm"
