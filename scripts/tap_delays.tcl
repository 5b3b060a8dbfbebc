# p0 to p1 stagger for each tap of the delay line, from the routed top with its
# extracted wires, at the corner that TAP_CORNER names (slow, typical or fast)
set corners [list $::env(TAP_CORNER)]
source [file dirname [info script]]/../flow/common.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $root/constraints/fqa_top_func.sdc
read_spef $build/final.spef

proc arrival {pin_name edge} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  return [sta::time_sta_ui [dict get $times scan_clk $::env(TAP_CORNER)]]
}

# tap select
# each select bit is held at its driver, so every load of the bit sees it
set select_drivers {}
for {set bit 0} {$bit < 3} {incr bit} {
  set input [get_pins "u_clock_control.u_delay_line.g_select\\\[$bit\\\].u_select_inv/A"]
  set net [get_nets -of_objects $input]
  lappend select_drivers [get_pins -of_objects $net -filter "direction == output"]
}

set table [open $build/reports/tap_delays_$::env(TAP_CORNER).txt w]
for {set tap 0} {$tap < 8} {incr tap} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set_case_analysis [expr {($tap >> $bit) & 1}] [lindex $select_drivers $bit]
  }
  set p0 [arrival "u_clock_control.g_phase\\\[0\\\].u_capture_gate.u_cell/CLK" rise]
  set rise [expr {[arrival "u_clock_control.g_phase\\\[1\\\].u_capture_gate.u_cell/CLK" rise] - $p0}]
  set p0_fall [arrival "u_clock_control.g_phase\\\[0\\\].u_capture_gate.u_cell/CLK" fall]
  set fall [expr {[arrival "u_clock_control.g_phase\\\[1\\\].u_capture_gate.u_cell/CLK" fall] - $p0_fall}]
  puts $table "tap $tap rise_ps [format %.0f $rise] fall_ps [format %.0f $fall]"
  puts "figure tap_${tap}_$::env(TAP_CORNER)_ps [format %.0f [expr {($rise + $fall) / 2}]]"
}
close $table
