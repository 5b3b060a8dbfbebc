{
 "top": "fqa_lane_pair",
 "files": [
  "rtl/fqa_pkg.sv",
  "rtl/fqa_clock_gate.sv",
  "rtl/fqa_ram_128x64.sv",
  "rtl/fqa_ram_64x64.sv",
  "rtl/fqa_lane.sv",
  "rtl/fqa_lane_pair.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fqa_tb",
  "files": [
   "rtl/fqa_clock_mux.sv",
   "rtl/fqa_clock_inv.sv",
   "rtl/fqa_sync.sv",
   "rtl/fqa_reset_sync.sv",
   "rtl/fqa_delay_line.sv",
   "rtl/fqa_clock_control.sv",
   "rtl/fqa_broadcast_channel.sv",
   "rtl/fqa_event_channel.sv",
   "rtl/fqa_round_master.sv",
   "rtl/fqa_counter_lane.sv",
   "rtl/fqa_counters.sv",
   "rtl/fqa_regfile.sv",
   "rtl/fqa_top.sv",
   "model/fqa_model.sv",
   "tb/fqa_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_pair0",
  "plusargs": [
   "+test=workload",
   "+test=flow",
   "+test=sets",
   "+test=horizon",
   "+test=drain",
   "+test=wrap",
   "+test=clk_reset",
   "+test=axi_reset",
   "+test=axi_reset_outputs",
   "+test=registers",
   "+test=test_control"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/fqa_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fqa_lane_pair/config.mk",
  "sdc": [
   "constraints/fqa_lane_pair_func.sdc"
  ]
 },
 "goal": {
  "figure": "decisions_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}