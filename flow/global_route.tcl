set corners {slow}
source [file dirname [info script]]/common.tcl
load_design cts

unset_case_analysis [get_ports {test_mode scan_en}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# global route
# signals stay on M2 to M6, below the top's M7 straps
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the incremental router's usage count underflows (GRT-0229) on nets with the tree
# builder's non-default rules, so the clock nets take the default rule
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
# scan_en keeps the scan ports' zero minimum against the registers' mean clock
# arrival, as in shift, so that its hold is repaired here. Its setup is timed in shift.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts "figure global_route_wns_before_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure global_route_tns_before_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "figure global_route_hold_slow_before_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# repair at the slow corner
# each repair is followed by a whole new global route, since the incremental router's
# edge usage can underflow (GRT-0229) after repair_timing
repair_design
detailed_placement
global_route -congestion_report_file $build/reports/global_route_design_congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $build/reports/global_route_repaired_congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

report_design_area
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > $build/reports/global_route_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "figure global_route_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure global_route_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "figure global_route_hold_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

write_db $build/global_route_slow.odb
