# nets into held cells
# the output ports' buffers are held against the hold repair, which would take them out
# again. The repair stops (RSZ-3009) where it would buffer a net whose only loads are
# held, as between a partition's decision pins and their port buffers, so such nets are
# held as well while it runs.
rename repair_timing repair_timing_unguarded
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_unguarded {*}$args]
  }
  set guarded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set loads 0
    set held 0
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        incr loads
        if {[[$it getInst] isDoNotTouch]} {
          incr held
        }
      }
    }
    if {$loads > 0 && $held == $loads} {
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  puts "figure hold_nets_guarded [llength $guarded]"
  set status [catch {repair_timing_unguarded {*}$args} result options]
  foreach net $guarded {
    $net setDoNotTouch 0
  }
  return -options $options $result
}
