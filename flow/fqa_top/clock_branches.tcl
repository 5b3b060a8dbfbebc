# buffer lines
# a clock line runs from its net's source to one load along the given corners, one
# buffer every clock_repeater_distance. The first sits at the source, which is often a
# small cell such as a capture gate, and the last drives the load over one spacing.
set channel_y [expr {round(($south_channel / 2.0) * $dbu)}]
set repeater_distance [expr {round($clock_repeater_distance * $dbu)}]

proc buffer_line {net load prefix corners_x corners_y} {
  global clock_buffer repeater_distance
  set legs [expr {[llength $corners_x] - 1}]
  set length 0
  for {set leg 0} {$leg < $legs} {incr leg} {
    set length [expr {$length + abs([lindex $corners_x $leg+1] - [lindex $corners_x $leg]) \
      + abs([lindex $corners_y $leg+1] - [lindex $corners_y $leg])}]
  }
  set count [expr {max(1, int(ceil(double($length) / $repeater_distance)))}]

  $load disconnect
  set input $net
  for {set index 1} {$index <= $count} {incr index} {
    # the point at this share of the path
    set left [expr {double($length) * ($index - 1) / $count}]
    for {set leg 0} {$leg < $legs} {incr leg} {
      set xa [lindex $corners_x $leg]
      set ya [lindex $corners_y $leg]
      set xb [lindex $corners_x $leg+1]
      set yb [lindex $corners_y $leg+1]
      set span [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$left <= $span || $leg == $legs - 1} {
        set share [expr {$span > 0 ? min(1.0, $left / $span) : 0.0}]
        set x [expr {$xa + ($xb - $xa) * $share}]
        set y [expr {$ya + ($yb - $ya) * $share}]
        break
      }
      set left [expr {$left - $span}]
    }
    set output [add_clock_net ${prefix}_$index]
    add_clock_buffer ${prefix}buf_$index $clock_buffer $input $output $x $y
    set input $output
  }
  $load connect $input
  return $count
}

# partition clock branches
# each partition's clock mux moves right below its clock pin, so that the top's long
# wires carry clk and the phase to the muxes and the mux sits where the branch ends. The
# pin is then reached by a line down to the middle of the south channel, along it and up.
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
  set pin [$inst findITerm clk]
  $pin connect $net
  set count [buffer_line $net $pin ${name}_clk [list $x0 $x0 $pin_x $pin_x] [list $y0 $channel_y $channel_y $pin_y]]
  dict set partition_roots $name $net
  dict set partition_muxes $name $mux
  puts "figure ${name}_clock_buffers $count"
}

# phase lines
# the phases reach the clock muxes' B1 pins, held out of the tree builder, over wires of
# up to 500 um. Each mux gets its own line from its capture gate, along the south channel
# to a partition's mux and straight across the west region to the clk and aclk muxes.
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_control\.(g_pair\W+(\d)\W+\.u_pair_mux|u_(a?clk)_mux)\.u_cell$} [$inst getName] -> unit pair clock]} {
    continue
  }
  set load [$inst findITerm B1]
  set net [$load getNet]
  lassign [net_source $net] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$pair ne ""} {
    set prefix u_pair${pair}_phase
    set corners_x [list $x0 $x0 $x1 $x1]
    set corners_y [list $y0 $channel_y $channel_y $y1]
  } else {
    set prefix ${clock}_phase
    set corners_x [list $x0 $x1 $x1]
    set corners_y [list $y0 $y0 $y1]
  }
  set count [buffer_line $net $load $prefix $corners_x $corners_y]
  puts "figure ${prefix}_buffers $count"
}

# register clock lines
# the clk and aclk muxes' A1 pins hang on their port's net, which the placement's slew
# repair buffered as a long wire. A mux farther than one spacing from that net's source
# gets a line of its own, since the 150 um stretch to the clk mux read 72.6 ps of wire
# at SS once routed.
foreach clock {clk aclk} {
  set inst [$block findInst u_clock_control.u_${clock}_mux.u_cell]
  set load [$inst findITerm A1]
  set net [$load getNet]
  lassign [net_source $net] x0 y0
  lassign [$inst getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $repeater_distance} {
    continue
  }
  set count [buffer_line $net $load ${clock}_root [list $x0 $x1 $x1] [list $y0 $y0 $y1]]
  puts "figure ${clock}_root_buffers $count"
}

# long clock wires
# the partitions' muxes, held out of the tree, hang straight on the clock port's net
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# balance
# a partition's timing model counts its own tree's latency into every arc, so its clock
# pin must lead the top's registers by that latency, the mean register arrival of the
# partition's slow view. The clk and aclk registers and the partitions are balanced in
# three steps, at the slow corner:
# 1. behind each mux, to the longest delay from mux to registers, which serves both modes
# 2. ahead of each mux's A1 pin, to the latest arrival of clk and aclk in func mode
# 3. ahead of the B1 pins of the muxes on phase 0, to the latest arrival of scan_clk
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

proc mux_arrival {mux clock} {
  estimate_parasitics -placement
  return [clock_arrival [$mux getName]/Y slow $clock]
}

proc behind_mux {mux clock measure} {
  return [expr {[{*}$measure] - [mux_arrival $mux $clock]}]
}

# a pin of its own ahead of the delay, by a buffer right beside it
proc split_pin {iterm prefix} {
  global clock_buffer
  set net [$iterm getNet]
  set split [add_clock_net ${prefix}_split]
  $iterm disconnect
  $iterm connect $split
  lassign [[$iterm getInst] getLocation] x y
  add_clock_buffer ${prefix}_split_buf $clock_buffer $net $split $x $y
  return $split
}

set groups {}
set register_offsets {}
foreach {clock mux_name} $register_clock_muxes {
  set mux [$block findInst $mux_name]
  set mux_net [[$mux findITerm Y] getNet]
  set load [lindex [net_loads $mux_net] 0]
  set pin [[$load getInst] getName]/[[$load getMTerm] getName]
  estimate_parasitics -placement
  dict set register_offsets $clock [list $pin [expr {[mean_clock_arrival $clock slow] - [clock_arrival $pin slow $clock]}]]
  lappend groups [list $clock $mux $clock [list register_arrival $clock]]
}
dict for {name mux_net} $partition_roots {
  lappend groups [list $name [dict get $partition_muxes $name] clk [list partition_arrival $name]]
}
foreach group $groups {
  lassign $group name mux clock measure
  puts "figure clock_arrival_${name}_undelayed_ps [format %.1f [{*}$measure]]"
}

# buffers come in steps of about 20 ps, so each group aims half a step short of the
# latest and lands within a step around it
proc balance {groups label measure_of net_of} {
  global clock_balance_tolerance clock_balance_step
  set target 0.0
  foreach group $groups {
    set target [expr {max($target, [{*}[{*}$measure_of $group]])}]
  }
  foreach group $groups {
    set name [lindex $group 0]
    set measure [{*}$measure_of $group]
    if {[{*}$measure] < $target - $clock_balance_tolerance} {
      set count [delay_loads [{*}$net_of $group] ${name}_${label} $measure [expr {$target - $clock_balance_step / 2.0}]]
      puts "figure ${name}_${label}_buffers $count"
    }
    puts "figure clock_${label}_${name}_ps [format %.1f [{*}$measure]]"
  }
}

# 1. behind the muxes
proc insertion_of {group} {
  lassign $group name mux clock measure
  return [list behind_mux $mux $clock $measure]
}
proc mux_output_of {group} {
  return [[[lindex $group 1] findITerm Y] getNet]
}
balance $groups insertion insertion_of mux_output_of

# 2. ahead of A1, func mode
proc arrival_of {group} {
  return [lindex $group 3]
}
proc functional_input_of {group} {
  lassign $group name mux
  return [split_pin [$mux findITerm A1] ${name}_functional]
}
balance $groups functional arrival_of functional_input_of

# 3. ahead of B1, phase 0 in shift mode
proc shift_arrival_of {group} {
  return [list mux_arrival [lindex $group 1] scan_clk]
}
proc shift_input_of {group} {
  lassign $group name mux
  return [split_pin [$mux findITerm B1] ${name}_shift]
}
set phase0_groups {}
foreach group $groups {
  if {[lindex $group 0] in {clk aclk u_pair0}} {
    lappend phase0_groups $group
  }
}
balance $phase0_groups shift shift_arrival_of shift_input_of

foreach group $groups {
  lassign $group name mux clock measure
  puts "figure clock_arrival_${name}_ps [format %.1f [{*}$measure]]"
}
