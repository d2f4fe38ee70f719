{
 "top": "rte_top",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/part/box_pkg.sv",
  "rtl/part/box_setup.sv",
  "rtl/part/box_test.sv",
  "rtl/part/chunk_allocator.sv",
  "rtl/part/fp32_norm.sv",
  "rtl/part/fp32_sub.sv",
  "rtl/part/hit_route.sv",
  "rtl/part/leaf_fifo.sv",
  "rtl/part/list_mgr.sv",
  "rtl/part/list_queue.sv",
  "rtl/part/list_ram.sv",
  "rtl/part/node_buf.sv",
  "rtl/part/part_ctrl.sv",
  "rtl/part/ray_issue.sv",
  "rtl/part/ray_ram.sv",
  "rtl/part/rp_align.sv",
  "rtl/part/rp_normalize.sv",
  "rtl/part/rp_offset.sv",
  "rtl/part/rp_plane.sv",
  "rtl/part/rp_round.sv",
  "rtl/part/rte_part.sv",
  "rtl/top/cfg_regs.sv",
  "rtl/top/leaf_arb.sv",
  "rtl/top/leaf_column.sv",
  "rtl/top/leaf_final.sv",
  "rtl/top/leaf_port.sv",
  "rtl/top/leaf_records.sv",
  "rtl/top/level_sched.sv",
  "rtl/top/node_bcast.sv",
  "rtl/top/node_copy.sv",
  "rtl/top/node_fetch.sv",
  "rtl/top/ray_column.sv",
  "rtl/top/ray_intake.sv",
  "rtl/top/rte_sensor.sv",
  "rtl/top/rte_top.sv",
  "rtl/top/sensor_if.sv"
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
 "bench": {
  "top": "rte_top_tb",
  "files": [
   "model/rte_model_pkg.sv",
   "tb/sensor_stim_pkg.sv",
   "tb/rte_scene_pkg.sv",
   "tb/rte_check_pkg.sv",
   "tb/rte_node_cache.sv",
   "tb/rte_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +box_units=1",
   "+test=fanout +children=2",
   "+test=branching +box_units=1",
   "+test=stride8",
   "+test=levels",
   "+test=reset",
   "+test=backpressure",
   "+test=alarm",
   "+test=config",
   "+test=planes",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rte_model_pkg.sv",
 "macros": [
  "rte_part",
  "rte_sensor",
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/top/rte_top.sdc"
  ]
 },
 "goal": {
  "figure": "node_test_rate_per_unit",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
