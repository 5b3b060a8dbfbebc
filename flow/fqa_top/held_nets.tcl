# held port buffers
# the output ports' buffers are held from the chain stage on, so that no repair takes
# them out. The resizer stops on a net that it would mend ahead of such a buffer:
# repair_design with RSZ-3006 on a long wire to one (partition 1's scan output to
# scan_out[11], over 225 um), and the hold repair with RSZ-3009 on a hold miss at an
# output port. Both repairs therefore run with the buffers released and hold them again
# after. A buffer that a repair took out fails the stage.
proc release_held {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  return $held
}

proc hold_again {held} {
  set block [ord::get_db_block]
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
    error "a repair took out [llength $missing] held cells: [lrange $missing 0 4]"
  }
}

rename repair_design repair_design_unreleased
proc repair_design {args} {
  set held [release_held]
  puts "figure design_buffers_released [llength $held]"
  set status [catch {repair_design_unreleased {*}$args} result options]
  hold_again $held
  return -options $options $result
}

rename repair_timing repair_timing_unreleased
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_unreleased {*}$args]
  }
  set held [release_held]
  puts "figure hold_buffers_released [llength $held]"
  set status [catch {repair_timing_unreleased {*}$args} result options]
  hold_again $held
  return -options $options $result
}
