source [file dirname [info script]]/../common.tcl
load_design synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# trial netlist
set cell_area 0.0
set sram_area 0.0
set partitions {}
set counters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $partition_master} {
    lappend partitions [$inst getName]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend counters [$inst getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partitions [lsort -dictionary $partitions]
set counters [lsort -dictionary $counters]
puts "figure trial_cell_area_um2 [format %.1f $cell_area]"
puts "figure macro_area_um2 [format %.1f $sram_area]"

# die
# the partitions sit in a row above the south channel, with the west region to their
# west. The west region takes whatever area the top's own logic needs beyond the channels.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set height [snap_up [expr {$south_channel + $partition_height + $north_margin}] $row_height]
set core_height [expr {$height - 2 * $row_height}]
set partitions_width [expr {[llength $partitions] * ($partition_width + $partition_channel)}]
set channel_area [expr {($south_channel - $row_height) * $partitions_width \
  + [llength $partitions] * $partition_channel * $partition_height}]
set needed [expr {($area_growth * $cell_area + $sram_area) / $target_utilization - $channel_area}]
set sram [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set minimum_west [expr {$counter_columns * (2 * $sram_width + 2 * $macro_halo)}]
set west_width [snap_up [expr {max($needed / $core_height, $minimum_west)}] $grid_step]
set width [expr {$west_width + $partitions_width}]
puts "figure west_region_width_um [format %.3f $west_width]"
puts "figure die_width_um [format %.3f $width]"
puts "figure die_height_um [format %.3f $height]"

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width [expr {$height - $row_height}]" -site $site
source $platform/openRoad/make_tracks.tcl
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]

# partitions
# on the 0.432 um grid, which both the rows and the M5 tracks divide, so the partitions'
# pins land on the top's tracks.
set x $west_width
foreach name $partitions {
  set x [expr {$x + $partition_channel}]
  place_macro -macro_name $name -location [list $x $south_channel] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro $name [format "%.3f %.3f" $x $south_channel] R0"
  set x [expr {$x + $partition_width}]
}

# counter SRAMs
# counter 2c above counter 2c+1 in column c, flush with the top of the core. Each column's
# pins face east, where that pair of lanes' counter logic sits.
set track 0.048
set column_pitch [expr {floor($west_width / $counter_columns / $track) * $track}]
set index 0
foreach name $counters {
  set column [expr {$index / 2}]
  set x [expr {$column * $column_pitch}]
  set y [expr {floor(($height - $row_height - ($index % 2 + 1) * $sram_height) / $track) * $track}]
  if {$index % 2} {
    set y [expr {$y - $track}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $counter_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "macro $name [format "%.3f %.3f" $x $y] $counter_orientation"
  incr index
}

# pins above and below each lane
# every descriptor and decision pin stands right over its partition pin on M5, so the top
# connects them with a straight wire. The pins stay FIRM: placed with -placed_status,
# place_pins below moved 39 of them, those whose nets also reach the top's own logic,
# to the middle of the die.
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set pin_width [um [$layer getWidth]]
foreach port {desc_valid desc_ready desc_data dec_valid dec_data} {
  set edge [expr {[string match desc_* $port] ? $height : 0.0}]
  set per_pair [expr {[llength [get_ports $port*]] / [llength $partitions]}]
  foreach bterm [$block getBTerms] {
    if {![regexp "^${port}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      continue
    }
    set inst [$block findInst [lindex $partitions [expr {$bit / $per_pair}]]]
    set iterm [$inst findITerm "$port\[[expr {$bit % $per_pair}]\]"]
    set box [$iterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x $edge] \
      -pin_size [list $pin_width [expr {2 * $pin_width}]] -force_to_die_boundary
  }
}

# other pins
set west_ports [lmap port [get_ports {aclk rst_n axi_rst_n s_axi_* scan_clk test_mode scan_en scan_in* scan_out*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names [lmap port [get_ports {drain_*}] {get_full_name $port}] -region bottom:0-$west_width
set_io_pin_constraint -pin_names clk -region bottom:[expr {$width / 2 - 2}]-[expr {$width / 2 + 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb
