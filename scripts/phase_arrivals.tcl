# usage: PHASE_CORNER=slow sta -exit scripts/phase_arrivals.tcl
# Arrival of each scan clock phase at the registers that it shifts, on the routed top
# with the partitions' netlists, for every tap of the delay line. Writes
# build/fqa_top/reports/phase_arrivals_CORNER.txt.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PHASE_CORNER)
array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)

proc fail {message} {
  puts "FAIL phase arrivals $::corner: $message"
  exit 1
}

foreach file [list $root/build/fqa_top/final.v $root/build/fqa_lane_pair/final.v \
    $root/build/fqa_top/final.spef $root/build/fqa_lane_pair/final.spef] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# cells
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists and parasitics
read_verilog $root/build/fqa_lane_pair/final.v
read_verilog $root/build/fqa_top/final.v
link_design fqa_top
read_spef $root/build/fqa_top/final.spef
foreach pair {0 1 2 3} {
  read_spef -path u_pair$pair $root/build/fqa_lane_pair/final.spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/fqa_top_shift.sdc

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so the
# registers behind one would drop out of the means. Those pins are made don't-care.
set held_gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gate_pins $pin
    }
  }
}
if {[llength $held_gate_pins] > 0} {
  set_logic_dc $held_gate_pins
}

# tap select
# each select bit is held at the driver of the delay line's select inverter
set select_drivers {}
for {set bit 0} {$bit < 3} {incr bit} {
  set input [get_pins "u_clock_control.u_delay_line.g_select\\\[$bit\\\].u_select_inv/A"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output && is_hierarchical == 0"]
  if {[llength $driver] != 1} {
    fail "select bit $bit has [llength $driver] drivers"
  }
  lappend select_drivers $driver
}

# arrivals
# each register's latency is taken midway between early and late, as for the port
# references, and the phase's own edge (5 ns for p2 and p3) is added
set means {}
set table [open $root/build/fqa_top/reports/phase_arrivals_$corner.txt w]
puts $table "# tap group phase registers mean_ns min_ns max_ns"
for {set tap 0} {$tap < 8} {incr tap} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set_case_analysis [expr {($tap >> $bit) & 1}] [lindex $select_drivers $bit]
  }
  set latencies [::clock_arrival::latencies]
  foreach phase {0 1 2 3} {
    set clock scan_clk_p$phase
    if {![dict exists $latencies $clock]} {
      fail "tap $tap: $clock reaches no register"
    }
    set edge [[sta::find_clock $clock] time rise]
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
      set group top
      regexp {^(u_pair\d)/} [get_full_name $pin] -> group
      dict lappend groups $group [expr {([lindex [dict values $corners] 0] + $edge) * 1e9}]
    }
    dict for {group times} $groups {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $table [format "%d %s p%d %d %.3f %.3f %.3f" $tap $group $phase [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      puts "figure phase_${corner}_tap${tap}_${group}_p${phase}_ns [format %.3f $mean]"
      dict set means $tap $group $phase $mean
    }
  }
}
close $table

# stagger at the reset tap
# at TT, partition 1's p1 must trail partition 0's p0 by a quarter of the 10 ns period,
# within one tap step
if {$corner eq "typical"} {
  set reset_tap 3
  if {[info exists ::env(PHASE_RESET_TAP)]} {
    set reset_tap $::env(PHASE_RESET_TAP)
  }
  foreach {tap group phase} [list $reset_tap u_pair0 0 $reset_tap u_pair1 1 [expr {$reset_tap + 1}] u_pair1 1] {
    if {![dict exists $means $tap $group $phase]} {
      fail "no arrival of p$phase at $group for tap $tap"
    }
  }
  set stagger [expr {[dict get $means $reset_tap u_pair1 1] - [dict get $means $reset_tap u_pair0 0]}]
  set step [expr {abs([dict get $means [expr {$reset_tap + 1}] u_pair1 1] - [dict get $means $reset_tap u_pair1 1])}]
  puts "figure phase_typical_reset_tap_stagger_ns [format %.3f $stagger]"
  puts "figure phase_typical_tap_step_ns [format %.3f $step]"
  if {abs($stagger - 2.5) > $step} {
    fail "the reset tap staggers p1 by [format %.3f $stagger] ns, more than one tap step ([format %.3f $step] ns) from 2.5 ns"
  }
}
puts "PASS phase arrivals $corner"
