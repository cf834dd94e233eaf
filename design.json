{
 "top": "rfs",
 "files": [
  "rtl/rfs_pkg.sv",
  "rtl/rfs_sync.sv",
  "rtl/rfs_reset_sync.sv",
  "rtl/rfs_clock_gate.sv",
  "rtl/rfs_tag_ram.sv",
  "rtl/rfs_data_ram.sv",
  "rtl/rfs_footprint.sv",
  "rtl/rfs_splitter.sv",
  "rtl/rfs_tag_store.sv",
  "rtl/rfs_miss_engine.sv",
  "rtl/rfs_data_store.sv",
  "rtl/rfs_window.sv",
  "rtl/rfs_progress.sv",
  "rtl/rfs_aligner.sv",
  "rtl/rfs_csr.sv",
  "rtl/rfs_apb_bridge.sv",
  "rtl/rfs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rfs_tb",
  "files": [
   "rtl/rfs_pkg.sv",
   "tb/rfs_tb_pkg.sv",
   "tb/rfs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/setup.hex",
   "tests/cases/units.hex",
   "tests/cases/pieces.hex",
   "tests/cases/beats.hex"
  ],
  "timescale": "1ns/1ps",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=vectors",
   "+test=reset_clk",
   "+test=reset_apb",
   "+test=reset_sweep",
   "+test=hazards",
   "+test=errors",
   "+test=tables",
   "+test=restart",
   "+test=registers",
   "+test=restore_race",
   "+test=random +seed=7"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/rfs_model.py",
 "macros": [
  "fakeram_32x46",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/rfs_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
