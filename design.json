{
 "top": "buc",
 "files": [
  "rtl/buc.sv",
  "rtl/buc_clock_gate.sv",
  "rtl/buc_core_control.sv",
  "rtl/buc_drive_collection.sv",
  "rtl/buc_grid_loader.sv",
  "rtl/buc_lane.sv",
  "rtl/buc_lane_bist_collar.sv",
  "rtl/buc_lane_config.sv",
  "rtl/buc_lane_coordinate.sv",
  "rtl/buc_lane_corner_steer.sv",
  "rtl/buc_lane_gain.sv",
  "rtl/buc_lane_interpolate.sv",
  "rtl/buc_lane_knot_store.sv",
  "rtl/buc_mbist_controller.sv",
  "rtl/buc_pulse_distribution.sv",
  "rtl/buc_register_ring.sv",
  "rtl/buc_reset_synchronizer.sv",
  "rtl/buc_ring_registers.sv",
  "rtl/buc_ring_snapshot.sv",
  "rtl/buc_ring_station.sv",
  "rtl/buc_ring_transfer.sv",
  "rtl/buc_sram.sv",
  "rtl/buc_synchronizer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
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
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "buc_tb",
  "files": [
   "model/buc_model_pkg.sv",
   "tb/buc_bench_pkg.sv",
   "tb/buc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 25,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=ring +seed=1",
   "+test=ring_frames +seed=1",
   "+test=core_reset +seed=1",
   "+test=ring_reset +seed=1",
   "+test=reset_sweep +seed=1",
   "+test=mbist +seed=1",
   "+test=overrun +seed=1",
   "+test=clamp +seed=1",
   "+test=load_stream +seed=1",
   "+test=loader_errors +seed=1",
   "+test=mbist_defect +seed=1 +sram_defect=4.1,7.0"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/buc_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "buc_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/buc/func.sdc",
   "constraints/buc/budgets.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
