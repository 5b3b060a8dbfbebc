set corners {fast}
source [file dirname [info script]]/common.tcl
load_design $::env(HOLD_FROM)

unset_case_analysis [get_ports {test_mode scan_en}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set routed [grt::have_routes]
if {$routed} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# clock
# the parasitics are estimated before the SDC, which picks its port reference registers
# at the mean clock arrival, and again after it, whose port loads would otherwise be
# timed wrongly
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
# At the top, test_mode stays at 0 here. Its clock muxes would otherwise pass scan_clk
# through the delay line's eight taps to every register beside clk and aclk, and
# removing the common-path pessimism of all those clock paths at every endpoint, before
# and after each buffer, made this repair about three times slower (over an hour on
# route-7). scan_en stays free, so every SI path is still timed and repaired, clocked by
# clk and aclk over the same tree below the muxes that phase 0 takes in shift. The tree
# balances the clk and aclk groups' phase-0 arrivals within 5 ps, and their func hold
# uncertainty between each other is 30 ps, against 10 ps in shift, which covers that.
# Chains never leave their level, so no shift path runs between the top and a partition.
# Sign-off's shift mode and flat timing check shift hold with every tap.
if {$level eq "fqa_top"} {
  set_case_analysis 0 [get_ports test_mode]
}
# scan_en keeps the scan ports' zero minimum against the registers' mean clock
# arrival, as in shift, so that its hold is repaired here. Its setup is timed in shift.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "figure $::env(HOLD_TO)_hold_fast_before_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# repair at the fast corner
# setup is far from binding here, so the slow corner is checked again by the next stage
# a routed database is routed again as a whole, since the incremental router's edge
# usage can underflow (GRT-0229) after repair_timing
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
if {$routed} {
  global_route -congestion_report_file $build/reports/$::env(HOLD_TO)_congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
check_placement -verbose

report_design_area
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > $build/reports/$::env(HOLD_TO)_hold.txt
puts "figure $::env(HOLD_TO)_hold_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "figure $::env(HOLD_TO)_setup_fast_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"

write_db $build/$::env(HOLD_TO).odb
