{
 "top": "rake",
 "files": [
  "build/eco2/source/rtl/ahb_bridge.v",
  "build/eco2/source/rtl/clock_gate.v",
  "build/eco2/source/rtl/code_gen.v",
  "build/eco2/source/rtl/context_store.v",
  "build/eco2/source/rtl/drop_map.v",
  "build/eco2/source/rtl/energy_acc.v",
  "build/eco2/source/rtl/energy_pipe.v",
  "build/eco2/source/rtl/lane.v",
  "build/eco2/source/rtl/peak_sorter.v",
  "build/eco2/source/rtl/rake.v",
  "build/eco2/source/rtl/regs.v",
  "build/eco2/source/rtl/reset_sync.v",
  "build/eco2/source/rtl/sample_buffer.v",
  "build/eco2/source/rtl/sample_window.v",
  "build/eco2/source/rtl/scheduler.v",
  "build/eco2/source/rtl/smp_in.v",
  "build/eco2/source/rtl/sram_256x128.v",
  "build/eco2/source/rtl/sram_256x64.v",
  "build/eco2/source/rtl/symbol_out.v",
  "build/eco2/source/rtl/sync_2ff.v"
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
   "build/eco2/source/model/rake_model_pkg.sv",
   "build/eco2/source/tb/rake_tb.sv"
  ],
  "inc": [
   "build/eco2/source/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=quarter",
   "+test=wcdma_fingers +hclk_ns=1.3",
   "+test=cdma_fingers +hclk_ns=1.3",
   "+test=search +hclk_ns=1.3",
   "+test=saturation +hclk_ns=1.3",
   "+test=mixed +hclk_ns=1.3",
   "+test=backpressure +hclk_ns=1.3",
   "+test=ahead +hclk_ns=1.3",
   "+test=resets",
   "+test=registers +hclk_ns=1.3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco2/source/model/rake_model_pkg.sv",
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