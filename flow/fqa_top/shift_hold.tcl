# Shift hold at SS at the partitions' scan inputs, with the shift constraints and one
# corner loaded, as sign-off reads it. The fix stage runs this on its database before
# and after the repairs.
# environment: SHIFT_HOLD_DB, SHIFT_HOLD_SPEF, SHIFT_HOLD_OUT (pin and slack in ps)
set corners {slow}
source [file dirname [info script]]/../common.tcl
read_db $::env(SHIFT_HOLD_DB)
read_spef $::env(SHIFT_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/fqa_top_shift.sdc

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which would
# leave the phases without the latency up to their capture gates
set held_gate_pins {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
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

# slack at each partition scan input
set table [open $::env(SHIFT_HOLD_OUT) w]
set count 0
foreach pin [get_pins {u_pair*/scan_in*}] {
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    continue
  }
  puts $table "[get_full_name $pin]\t[format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
  incr count
}
close $table
if {$count == 0} {
  error "shift hold: no partition scan input is timed"
}
puts "figure shift_hold_pins $count"
puts "figure shift_hold_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
