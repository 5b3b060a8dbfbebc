set corners {slow fast}
source [file dirname [info script]]/common.tcl
load_design routed

set block [ord::get_db_block]

# extracted parasitics
# both corners read the same extraction, since the kit has one rules file
# the SDC picks its port reference registers at the mean clock arrival, so the extraction
# is read before it, and again after it so that its port loads count. With the wires
# unannotated the partition took a register 3.1 ps later at FF than sign-off did, and
# read input hold that much better (route-12).
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_before.spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
# scan_en keeps the scan ports' zero minimum against the registers' mean clock
# arrival, as in shift, so that its hold is repaired here. Its setup is timed in shift.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_before.spef
}
file delete $build/reports/eco_before.spef
puts "figure eco_setup_before_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure eco_hold_before_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# repair
# setup is repaired on extracted wires, then hold with a margin for the few picoseconds
# that the partition loses in flat timing, keeping setup. Only a database with negative
# setup or hold below that margin is changed.
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
# slew
# slew is repaired again on extracted wires at every level: the top's round broadcast
# and partition outputs reached 0.52 ns against the estimate's 0.32, and route-21's
# partition left 26 clock-gate SE pins of its test_mode tree at 322 ps against 320 after
# its post-route stage, which read none over the limit before it routed again. With no
# margin route-4 still left 6 pins up to 0.360 ns at sign-off, so the repair aims 30%
# under the limit.
set eco_slew_margin 30
set slew_before [sta::max_slew_violation_count]
puts "figure eco_slew_violations_before $slew_before"
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $slew_before > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  # the resizer's edits report to the global router, which must hold routes by then
  # slew is repaired whenever the stage routes again, since slews close to the limit on
  # the routed database can pass it once every wire is routed anew
  global_route
  repair_design -slew_margin $eco_slew_margin
  # setup is repaired to eco_setup_margin whenever the stage routes again, since routing
  # every net again cost the partition's worst path 3.1 ps (route-5) and 7.8 ps (route-6,
  # where setup stood at +2.3 ps and only hold was repaired)
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  }
  repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $build/reports/eco_congestion.rpt

  # detailed route
  # the router does not take the unchanged nets' wires as they stand (a run that kept
  # them ended with 10^6 shorts), so every signal wire is routed again along the
  # updated guides
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "figure eco_nets_rerouted $rerouted"
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/eco_antennas.txt

  set violations [router_violations $build/reports/eco_drc.rpt]
  puts "figure eco_drc_violations $violations"
  stage_check "router violations" $violations <= 0

  # the database is written ahead of extraction, which drops the router's patches
  write_db $build/eco.odb
} else {
  # the routed database stands, copied since this session's extraction dropped its patches
  puts "figure eco_nets_rerouted 0"
  file copy -force $build/routed.odb $build/eco.odb
}

# timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_after.spef
}
file delete $build/reports/eco_after.spef
report_design_area
puts "figure eco_setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure eco_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set slew_violations [sta::max_slew_violation_count]
puts "figure eco_slew_violations $slew_violations"
stage_check "slew violations" $slew_violations <= 0
stage_verdict eco

