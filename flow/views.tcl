set corners [list $::env(VIEW_CORNER)]
source [file dirname [info script]]/common.tcl
read_db $build/final.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# constraints without driving cells
# write_timing_model folds an input's driving cell into every arc from it, and the top
# adds its own driver, so the model is written from the SDC less its set_driving_cell.
set source [open $root/constraints/${level}_func.sdc]
set model_sdc $build/views/${level}_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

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
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level \
  $build/views/${level}_$::env(VIEW_CORNER).lib

# slack
puts "figure views_setup_$::env(VIEW_CORNER)_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "figure views_hold_$::env(VIEW_CORNER)_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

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
