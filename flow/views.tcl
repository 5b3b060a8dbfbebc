set corners [list $::env(VIEW_CORNER)]
source [file dirname [info script]]/common.tcl
read_db $build/final.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# constraints without driving cells or input delays
# write_timing_model folds an input's driving cell into every arc from it, and the top
# adds its own driver, so the model is written from the SDC less its set_driving_cell.
# The input delays go as well, since the model's checks count from the pin.
set source [open $root/constraints/${level}_func.sdc]
set model_sdc $build/views/${level}_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay)\s} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

# input and clock slew budgets
# the model's checks are written as tables over the input slew up to the budget, which
# every data input carries as its limit. A single check taken at the budget cost the
# descriptor inputs, whose edges are about 20 ps, 31 ps of setup at SS.
# The checks are also tabled over the clock's edge at the clk pin, up to the clock's own
# budget. Taken with an ideal edge, they read input hold 3.7 ps better than the netlist
# does under the top's 12.4 ps edge at SS (partition 3's bcast_value[6]), since a slower
# edge delays the partition's clock tree and the capture with it.
set slew_budget 100
set slew_points [list 0 [expr {$slew_budget / 2}] $slew_budget]
set clock_slew_budget 40
set clock_slew_points [list 0 [expr {$clock_slew_budget / 2}] $clock_slew_budget]
set data_inputs [get_ports -filter "direction == input && name != clk"]
set_input_delay 0 -clock clk $data_inputs

# extracted parasitics, read after the SDC so that its port loads count
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# one extraction serves every corner, so only the typical session keeps its file
set spef $build/views/${level}_$::env(VIEW_CORNER)_session.spef
if {$::env(VIEW_CORNER) eq "typical"} {
  set spef $build/views/$level.spef
}
write_spef $spef
read_spef $spef
if {$::env(VIEW_CORNER) ne "typical"} {
  file delete $spef
}

# timing model, one corner per session
# written before any timing query in the session. After one, write_timing_model put 27
# to 30 ps more on every clock-to-output arc at the fast corner, which hid hold misses
# at the top.
set raw_lib $build/views/${level}_$::env(VIEW_CORNER)_raw.lib
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level $raw_lib

# input checks with derates
# write_timing_model sets the SDC's derates aside while it writes the checks, which then
# read 10 to 20 ps better on input hold than flat timing does. Each check is measured
# again here with the derates in place, at each point of the slew table, and written
# over the model's value.
proc input_margins {ports} {
  set margins {}
  foreach port $ports {
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set data [$end data_arrival_time]
        set clock [$end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {$data - $clock + [$end margin]}]
        } else {
          set value [expr {$clock - $data + [$end margin]}]
        }
        dict set margins [get_full_name $port] $check $rf [sta::time_sta_ui $value]
      }
    }
  }
  return $margins
}
# each check's values in the table's order: a row for each input slew, a column for
# each clock slew
set margins {}
foreach slew $slew_points {
  set_input_transition $slew $data_inputs
  foreach clock_slew $clock_slew_points {
    set_input_transition $clock_slew [get_ports clk]
    dict for {pin checks} [input_margins $data_inputs] {
      dict for {check rfs} $checks {
        dict for {rf value} $rfs {
          dict lappend margins "$pin $check $rf" [format %.5f $value]
        }
      }
    }
  }
}
set points [expr {[llength $slew_points] * [llength $clock_slew_points]}]
dict for {key values} $margins {
  if {[llength $values] != $points} {
    error "views: $key is timed at [llength $values] of $points input and clock slews"
  }
}
# what follows is measured with the ideal clock edge, as before the tables
set_input_transition 0 [get_ports clk]
proc table_rows {values} {
  set rows {}
  set width [llength $::clock_slew_points]
  for {set i 0} {$i < [llength $values]} {incr i $width} {
    lappend rows "\"[join [lrange $values $i [expr {$i + $width - 1}]] {, }]\""
  }
  return [join $rows {, }]
}

# library
set source [open $raw_lib]
set target [open $build/views/${level}_$::env(VIEW_CORNER).lib w]
set pin ""
set check ""
set rf ""
set written 0
set table_template input_slew_table
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    puts $target "${indent}lu_table_template($table_template) \{"
    puts $target "${indent}  variable_1 : constrained_pin_transition;"
    puts $target "${indent}  variable_2 : related_pin_transition;"
    puts $target "${indent}  index_1(\"[join $slew_points {, }]\");"
    puts $target "${indent}  index_2(\"[join $clock_slew_points {, }]\");"
    puts $target "${indent}\}"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type : } $line]} {
    set check ""
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent rf rest]} {
    if {$check ne "" && [dict exists $margins "$pin $check $rf"]} {
      set line "${indent}${rf}_constraint($table_template)$rest"
    }
  } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent] && $check ne "" && [dict exists $margins "$pin $check $rf"]} {
    set line "${indent}values([table_rows [dict get $margins "$pin $check $rf"]]);"
    incr written
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
    append line "\n${indent}max_transition : [expr {$pin eq "clk" ? $clock_slew_budget : $slew_budget}];"
  }
  puts $target $line
}
close $source
close $target
file delete $raw_lib
puts "figure views_input_checks_written_$::env(VIEW_CORNER) $written"

# clock latency
# the top's tree leads the partition's clock pin by the mean arrival at its registers
set latency [open $build/views/${level}_$::env(VIEW_CORNER).latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
puts "figure views_clock_latency_$::env(VIEW_CORNER)_ps [format %.1f [mean_clock_arrival clk]]"

# abstract
if {$::env(VIEW_CORNER) eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# earliest against latest clock-to-output
# the model keeps only the latest arc, so the top derates the partitions' cell delays
# early by 0.90 in place of 0.95. This is the largest factor that still covers each
# output's earliest arrival, taken without the derates as the model's arcs are.
unset_timing_derate
set needed 1.0
set needed_pin ""
foreach port [get_ports -filter "direction == output"] {
  foreach rf {rise fall} {
    # a path end lives only until the next query
    set arrival {}
    foreach side {max min} {
      set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set arrival $side [[lindex $ends 0] data_arrival_time]
      }
    }
    if {[dict size $arrival] < 2} {
      continue
    }
    set factor [expr {0.95 * [dict get $arrival min] / [dict get $arrival max]}]
    if {$factor < $needed} {
      set needed $factor
      set needed_pin "[get_full_name $port] $rf"
    }
  }
}
puts "figure views_early_derate_needed_$::env(VIEW_CORNER) [format %.3f $needed] at $needed_pin"
