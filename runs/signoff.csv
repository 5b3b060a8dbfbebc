name,figure,value
fqa_lane_pair,bench_decisions_per_cycle,1
fqa_lane_pair,cell_area_um2,3372.47
fqa_lane_pair,core_area_um2,11589.4
fqa_lane_pair,die_area_um2,11652.3
fqa_lane_pair,excepted_endpoints,0
fqa_lane_pair,exceptions,3
fqa_lane_pair,hold_slack_ns,0.007603
fqa_lane_pair,period_ns,1.176
fqa_lane_pair,power_mw,29.4
fqa_lane_pair,setup_slack_ns,0.011754
fqa_lane_pair,synth_cells,19489
fqa_lane_pair,timed_endpoints,21085
fqa_lane_pair,wire_length_um,209270
fqa_top,bench_decisions_per_cycle,1
fqa_top,cell_area_um2,4271.28
fqa_top,core_area_um2,67179
fqa_top,die_area_um2,67494.4
fqa_top,excepted_endpoints,15189
fqa_top,exceptions,15
fqa_top,hold_slack_ns,0.007177
fqa_top,max_delays_ns,6.176
fqa_top,period_ns,1.176
fqa_top,power_mw,135.233
fqa_top,setup_slack_ns,0.0072
fqa_top,synth_cells,26694
fqa_top,timed_endpoints,26284
fqa_top,wire_length_um,245762
