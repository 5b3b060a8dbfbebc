set corners {slow}
source [file dirname [info script]]/common.tcl
load_design chains

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

unset_case_analysis [get_ports {test_mode scan_en}]
source $platform/setRC.tcl
# the clock estimate uses M5 rather than the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# macro clock pins
# the tree builder puts macros on a tree of their own, which clocks them well ahead of
# the registers, so the SRAMs' and partitions' clock pins are left out of the tree and
# joined to it afterwards
set srams {}
set sram_root_nets {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    lappend srams $inst
    lappend sram_root_nets [[[$inst findITerm rclk] getNet] getName]
    foreach name {rclk wclk} {
      [$inst findITerm $name] disconnect
    }
  } elseif {[info exists partition_master] && $master eq $partition_master} {
    set pin [$inst findITerm clk]
    lappend partitions [list $inst [$pin getNet]]
    $pin disconnect
  }
}
set sram_root_nets [lsort -unique $sram_root_nets]
if {[llength $sram_root_nets] != 1} {
  error "the SRAMs hang on [llength $sram_root_nets] clock nets: $sram_root_nets"
}

# clock pins held out of the tree
# pins of the cells that held_clock_pins names are joined again after the tree, so that
# the tree builder neither buffers nor delays the branches behind them
set held {}
foreach {pattern pins} $held_clock_pins {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      foreach name $pins {
        set iterm [$inst findITerm $name]
        lappend held [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}

# clock tree
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
foreach entry $held {
  lassign $entry iterm net
  $iterm connect $net
}
estimate_parasitics -placement

# arrivals alone are brought up to date: a worst slack query here also found every
# required time with its reconvergence credit, which took half of the top's tree stage
proc clock_arrival {pin_name corner {clock clk}} {
  sta::find_timing_cmd 0
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc mean_sram_lead {corner} {
  global srams
  estimate_parasitics -placement
  set latency [mean_clock_arrival clk $corner]
  set total 0.0
  foreach inst $srams {
    set total [expr {$total + $latency - [clock_arrival [$inst getName]/rclk $corner]}]
  }
  return [expr {$total / [llength $srams]}]
}

proc add_clock_buffer {name master input output x y} {
  global db block
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# where a clock net starts, its port or its driving cell
proc net_source {net} {
  global block dbu
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin] + $dbu)}]]
}

# delay ahead of a clock net's loads
# buffers go between the net and all its loads while the measure, which the delay
# raises, falls short of the target, first one, then as many as half the gap takes at
# the delay that the last ones gave. The first buffer adds less than the rest, since it
# takes the load off the net's driver. The last buffer then takes the size of
# delay_buffers that comes closest. Returns the number of buffers.
proc delay_loads {net prefix measure target} {
  global db clock_buffer delay_buffers
  lassign [net_source $net] x y
  set loads [net_loads $net]
  set count 0
  set step 0.0
  set value [{*}$measure]
  while {$value < $target} {
    set batch 1
    if {$step > 0.0} {
      set batch [expr {max(1, int(($target - $value) / $step / 2))}]
    }
    if {$count + $batch > 60} {
      error "$prefix: 60 delay buffers leave [format %.1f $value] against [format %.1f $target]"
    }
    for {set index 0} {$index < $batch} {incr index} {
      set delayed [add_clock_net ${prefix}_$count]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      set buffer [add_clock_buffer ${prefix}_buf_$count $clock_buffer $net $delayed $x $y]
      set loads [list [$buffer findITerm A]]
      incr count
    }
    set next [{*}$measure]
    set step [expr {($next - $value) / $batch}]
    set value $next
  }
  if {$count > 0} {
    set best_master ""
    set best_error 0
    foreach master $delay_buffers {
      $buffer swapMaster [$db findMaster $master]
      set error [expr {abs([{*}$measure] - $target)}]
      if {$best_master eq "" || $error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    $buffer swapMaster [$db findMaster $best_master]
  }
  return $count
}

proc negative {args} {
  return [expr {-[{*}$args]}]
}

# SRAM clock branch
# the SRAMs hang on a branch of their own from the net that clocked them, with a buffer
# beside each SRAM, since their clock pins take 25 fF each, one buffer for each column of
# SRAMs and a root buffer at the net's source. Delay buffers ahead of the register tree,
# or of the branch, then set the SRAMs' lead on the registers' mean arrival to
# sram_clock_lead, as the SRAM read path is timed (the specification, section Timing
# budgets). Arrivals are those of the slow corner.
set sram_root [$block findNet [lindex $sram_root_nets 0]]
lassign [net_source $sram_root] root_x root_y
set register_root [add_clock_net clk_registers]
foreach iterm [net_loads $sram_root] {
  $iterm disconnect
  $iterm connect $register_root
}
add_clock_buffer clk_register_root $clock_buffer $sram_root $register_root $root_x $root_y

# the SRAMs of a column share the x of their clock pins
set columns {}
foreach inst $srams {
  dict lappend columns [[[$inst findITerm rclk] getBBox] xMin] $inst
}

set trunk [add_clock_net sram_clk_trunk]
add_clock_buffer sram_clkroot $clock_buffer $sram_root $trunk $root_x $root_y
set column_index 0
set tap_index 0
dict for {pin_x members} $columns {
  set column_net [add_clock_net sram_clk_column_$column_index]
  set macro_box [[lindex $members 0] getBBox]
  set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $offset}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  set column_y 0.0
  foreach inst $members {
    set y [[[$inst findITerm rclk] getBBox] yMin]
    set tap_net [add_clock_net sram_clk_$tap_index]
    add_clock_buffer sram_clkbuf_$tap_index $clock_buffer $column_net $tap_net $x $y
    foreach name {rclk wclk} {
      [$inst findITerm $name] connect $tap_net
    }
    set column_y [expr {$column_y + $y / [llength $members]}]
    incr tap_index
  }
  add_clock_buffer sram_clkbuf_column_$column_index $clock_buffer $trunk $column_net $x $column_y
  incr column_index
}
puts "figure sram_clock_lead_undelayed_ps [format %.1f [mean_sram_lead slow]]"

set register_delay [delay_loads $register_root clk_registers_delay {mean_sram_lead slow} $sram_clock_lead]
set sram_delay [delay_loads $trunk sram_clk_delay {negative mean_sram_lead slow} [expr {-$sram_clock_lead}]]
puts "figure clock_delay_buffers [expr {$register_delay + $sram_delay}]"
puts "figure sram_clock_lead_ps [format %.1f [mean_sram_lead slow]]"

# the level's own branches
if {[file exists $root/flow/$level/clock_branches.tcl]} {
  source $root/flow/$level/clock_branches.tcl
}

global_connect
detailed_placement
estimate_parasitics -placement

# clock after the tree
# the SDC is read again with the tree built, so that port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $root/constraints/${level}_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# repair at the slow corner
# setup and hold are repaired here with the slow corner alone, and hold again in a
# session of the fast corner alone, as sign-off times one corner a session
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > $build/reports/cts_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "figure cts_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure cts_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "figure cts_hold_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

write_db $build/cts_slow.odb
