{
 "top": "rge_partition",
 "files": [
  "rtl/rge_sram_256x64.sv",
  "rtl/rge_sram_256x32.sv",
  "rtl/rge_clock_gate.sv",
  "rtl/rge_ingress.sv",
  "rtl/rge_binner.sv",
  "rtl/rge_shipper.sv",
  "rtl/rge_return.sv",
  "rtl/rge_scatter.sv",
  "rtl/rge_reorder.sv",
  "rtl/rge_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "despina_rge_tb",
  "files": [
   "rtl/rge_fifo_ram_64x64.sv",
   "rtl/rge_sync.sv",
   "rtl/rge_reset_sync.sv",
   "rtl/rge_list_arbiter.sv",
   "rtl/rge_value_steer.sv",
   "rtl/rge_async_fifo.sv",
   "rtl/rge_ni_port.sv",
   "rtl/rge_axil_regs.sv",
   "rtl/rge_reset_ctrl.sv",
   "rtl/despina_rge.sv",
   "model/rge_ref_pkg.sv",
   "tb/despina_rge_bench_pkg.sv",
   "tb/rge_requester.sv",
   "tb/rge_network.sv",
   "tb/rge_axil_master.sv",
   "tb/despina_rge_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=interleave4",
   "+test=interleave32",
   "+test=ordering",
   "+test=timeout,timeout_wrap",
   "+test=pressure,barrier_tag",
   "+test=latency,tag_run,timeout_tag",
   "+test=registers,error_head",
   "+test=reset_core,reset_head_flit",
   "+test=reset_ni",
   "+test=reset_axi"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_part0"
 },
 "spec": "doc/specification.rst",
 "model": "model/rge_ref_pkg.sv",
 "macros": [
  {
   "name": "fakeram_256x64",
   "model": [
    "rtl/macros/fakeram_256x64.v"
   ]
  },
  {
   "name": "fakeram7_256x32",
   "model": [
    "rtl/macros/fakeram7_256x32.v"
   ]
  }
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/rge_partition.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_indices_per_cycle",
  "claimed": 3.2
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}