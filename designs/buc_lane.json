{
 "top": "buc_lane",
 "files": [
  "rtl/buc_clock_gate.sv",
  "rtl/buc_lane.sv",
  "rtl/buc_lane_bist_collar.sv",
  "rtl/buc_lane_config.sv",
  "rtl/buc_lane_coordinate.sv",
  "rtl/buc_lane_corner_steer.sv",
  "rtl/buc_lane_gain.sv",
  "rtl/buc_lane_interpolate.sv",
  "rtl/buc_lane_knot_store.sv",
  "rtl/buc_sram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": null,
 "spec": "doc/specification.rst",
 "model": "model/buc_model_pkg.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/buc_lane/func.sdc",
   "constraints/buc_lane/budgets.sdc"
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
