{
 "top": "rake",
 "files": [
  "rtl/ahb_bridge.v",
  "rtl/clock_gate.v",
  "rtl/code_gen.v",
  "rtl/context_store.v",
  "rtl/drop_map.v",
  "rtl/energy_acc.v",
  "rtl/energy_pipe.v",
  "rtl/lane.v",
  "rtl/peak_sorter.v",
  "rtl/rake.v",
  "rtl/regs.v",
  "rtl/reset_sync.v",
  "rtl/sample_buffer.v",
  "rtl/sample_window.v",
  "rtl/scheduler.v",
  "rtl/smp_in.v",
  "rtl/sram_256x128.v",
  "rtl/sram_256x64.v",
  "rtl/symbol_out.v",
  "rtl/sync_2ff.v",
  "rtl/tie_cell.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.01725,
   "target_ns": 1.01725
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rake_tb",
  "files": [
   "model/rake_model_pkg.sv",
   "tb/rake_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +id_version=3",
   "+test=idle +id_version=3",
   "+test=quarter +id_version=3",
   "+test=wcdma_fingers +hclk_ns=1.3 +id_version=3",
   "+test=cdma_fingers +hclk_ns=1.3 +id_version=3",
   "+test=search +hclk_ns=1.3 +id_version=3",
   "+test=saturation +hclk_ns=1.3 +id_version=3",
   "+test=mixed +hclk_ns=1.3 +id_version=3",
   "+test=backpressure +hclk_ns=1.3 +id_version=3",
   "+test=ahead +hclk_ns=1.3 +id_version=3",
   "+test=resets +id_version=3",
   "+test=registers +hclk_ns=1.3 +id_version=3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rake_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
