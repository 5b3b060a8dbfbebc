source [file dirname [info script]]/held_nets.tcl

# held output buffers
# the chain stage holds every output port's buffer against the hold repair, and
# repair_design stops (RSZ-3006) where it would buffer a net that ends on one, as on the
# partition pins' long nets to the decision outputs. They are released for the slew
# repair alone and held again before the hold repair.
rename repair_design repair_design_unreleased
proc repair_design {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  repair_design_unreleased {*}$args
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "figure eco_buffers_released [llength $held]"
}

source [file dirname [info script]]/../eco.tcl
