# partition clock branches
# each partition's clock mux moves right below its clock pin, so that the top's long
# wires carry clk and the phase to the muxes and the mux sits where the branch ends. The
# pin is then reached by a line of clock buffers, down to the middle of the south
# channel, along it and up to the pin, one buffer every clock_repeater_distance and the
# last one just below the pin.
set channel_y [expr {round(($south_channel / 2.0) * $dbu)}]
set repeater_distance [expr {round($clock_repeater_distance * $dbu)}]
set partition_roots {}
foreach entry $partitions {
  lassign $entry inst net
  set name [$inst getName]
  set box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[[$inst getBBox] yMin] - round(1.5 * $dbu)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
      $mux setLocation $pin_x [expr {$pin_y - round(1.0 * $dbu)}]
      $mux setPlacementStatus PLACED
    }
  }
  lassign [net_source $net] x0 y0
  set corners_x [list $x0 $x0 $pin_x $pin_x]
  set corners_y [list $y0 $channel_y $channel_y $pin_y]
  set length [expr {abs($y0 - $channel_y) + abs($pin_x - $x0) + abs($pin_y - $channel_y)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_distance)))}]

  set input $net
  for {set index 1} {$index <= $count} {incr index} {
    # the point at this share of the path
    set left [expr {double($length) * $index / $count}]
    set x $x0
    set y $y0
    foreach leg {0 1 2} {
      set xa [lindex $corners_x $leg]
      set ya [lindex $corners_y $leg]
      set xb [lindex $corners_x [expr {$leg + 1}]]
      set yb [lindex $corners_y [expr {$leg + 1}]]
      set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$left <= $span || $leg == 2} {
        set share [expr {$span > 0 ? min(1.0, $left / $span) : 0.0}]
        set x [expr {$xa + ($xb - $xa) * $share}]
        set y [expr {$ya + ($yb - $ya) * $share}]
        break
      }
      set left [expr {$left - $span}]
    }
    set output [add_clock_net ${name}_clk_$index]
    add_clock_buffer ${name}_clkbuf_$index $clock_buffer $input $output $x $y
    set input $output
  }
  [$inst findITerm clk] connect $input
  dict set partition_roots $name $net
  puts "figure ${name}_clock_buffers $count"
}

# long clock wires
# the partitions' muxes, held out of the tree, hang straight on the clock port's net and
# the capture gates' outputs
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# balance
# a partition's timing model counts its own tree's latency into every arc, so its clock
# pin must lead the top's registers by that latency, the mean register arrival of the
# partition's slow view. The clk and aclk registers and the partitions are brought to the
# latest of them by delay buffers at their clock muxes, ahead of the SRAM branch too,
# so the SRAMs' lead stays as set.
set latency_file [open $root/build/fqa_lane_pair/views/fqa_lane_pair_slow.latency]
set partition_latency [string trim [read $latency_file]]
close $latency_file

proc partition_arrival {name} {
  global partition_latency
  estimate_parasitics -placement
  return [expr {[clock_arrival $name/clk slow] + $partition_latency}]
}

# a register group's mean arrival is measured once, as an offset on the arrival at one
# of its root's loads, since delay ahead of the root moves every register alike and the
# mean over thousands of registers is slow to take
proc register_arrival {clock} {
  global register_offsets
  lassign [dict get $register_offsets $clock] pin offset
  estimate_parasitics -placement
  return [expr {[clock_arrival $pin slow $clock] + $offset}]
}

set groups {}
set register_offsets {}
foreach {clock mux} $register_clock_muxes {
  set mux_net [[[$block findInst $mux] findITerm Y] getNet]
  set load [lindex [net_loads $mux_net] 0]
  set pin [[$load getInst] getName]/[[$load getMTerm] getName]
  estimate_parasitics -placement
  dict set register_offsets $clock [list $pin [expr {[mean_clock_arrival $clock slow] - [clock_arrival $pin slow $clock]}]]
  lappend groups [list $clock $mux_net [list register_arrival $clock]]
}
dict for {name mux_net} $partition_roots {
  lappend groups [list $name $mux_net [list partition_arrival $name]]
}

set target 0.0
foreach group $groups {
  lassign $group name mux_net measure
  set arrival [{*}$measure]
  puts "figure clock_arrival_${name}_undelayed_ps [format %.1f $arrival]"
  set target [expr {max($target, $arrival)}]
}
# buffers come in steps of about 20 ps, so each group aims half a step short of the
# latest and lands within a step around it
foreach group $groups {
  lassign $group name mux_net measure
  if {[{*}$measure] < $target - $clock_balance_tolerance} {
    set count [delay_loads $mux_net ${name}_clk_balance $measure [expr {$target - $clock_balance_step / 2.0}]]
    puts "figure ${name}_balance_buffers $count"
  }
  puts "figure clock_arrival_${name}_ps [format %.1f [{*}$measure]]"
}
