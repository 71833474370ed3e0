{
 "top": "rge_partition",
 "files": [
  "build/rev2/src/rtl/rge_sram_256x64.sv",
  "build/rev2/src/rtl/rge_sram_256x32.sv",
  "build/rev2/src/rtl/rge_clock_gate.sv",
  "build/rev2/src/rtl/rge_ingress.sv",
  "build/rev2/src/rtl/rge_binner.sv",
  "build/rev2/src/rtl/rge_shipper.sv",
  "build/rev2/src/rtl/rge_return.sv",
  "build/rev2/src/rtl/rge_scatter.sv",
  "build/rev2/src/rtl/rge_reorder.sv",
  "build/rev2/src/rtl/rge_partition.sv"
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
   "build/rev2/src/rtl/rge_fifo_ram_64x64.sv",
   "build/rev2/src/rtl/rge_sync.sv",
   "build/rev2/src/rtl/rge_reset_sync.sv",
   "build/rev2/src/rtl/rge_list_arbiter.sv",
   "build/rev2/src/rtl/rge_value_steer.sv",
   "build/rev2/src/rtl/rge_async_fifo.sv",
   "build/rev2/src/rtl/rge_ni_port.sv",
   "build/rev2/src/rtl/rge_axil_regs.sv",
   "build/rev2/src/rtl/rge_reset_ctrl.sv",
   "build/rev2/src/rtl/despina_rge.sv",
   "build/rev2/src/model/rge_ref_pkg.sv",
   "build/rev2/src/tb/despina_rge_bench_pkg.sv",
   "build/rev2/src/tb/rge_requester.sv",
   "build/rev2/src/tb/rge_network.sv",
   "build/rev2/src/tb/rge_axil_master.sv",
   "build/rev2/src/tb/despina_rge_tb.sv"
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
   "+test=pressure,head_stall,barrier_tag",
   "+test=latency,tag_run,timeout_tag",
   "+test=registers,stale_clear,error_head",
   "+test=reset_core,reset_error,reset_head_flit",
   "+test=reset_ni",
   "+test=reset_axi",
   "+test=error_summary,urgent_order,timeout_load"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_part0"
 },
 "spec": "doc/specification.rst",
 "model": "build/rev2/src/model/rge_ref_pkg.sv",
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
