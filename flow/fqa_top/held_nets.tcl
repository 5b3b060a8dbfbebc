# held port buffers
# the output ports' buffers are held against the repairs. The hold repair stops
# (RSZ-3009) where a hold miss at an output port can only be mended ahead of such a
# buffer, as on the decision outputs, so the buffers are released while it runs and
# held again after it. A buffer that the repair took out would fail the stage.
rename repair_timing repair_timing_unreleased
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_unreleased {*}$args]
  }
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  puts "figure hold_buffers_released [llength $held]"
  set status [catch {repair_timing_unreleased {*}$args} result options]
  set missing {}
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } else {
      $inst setDoNotTouch 1
    }
  }
  if {[llength $missing] > 0} {
    error "the hold repair took out [llength $missing] held cells: [lrange $missing 0 4]"
  }
  return -options $options $result
}
