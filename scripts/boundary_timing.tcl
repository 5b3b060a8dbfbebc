# usage: BOUNDARY_VIEW=model|flat BOUNDARY_CORNER=slow|fast [BOUNDARY_OUT=DIR] [BOUNDARY_TOP=DIR] sta -exit scripts/boundary_timing.tcl
# Worst func setup and hold slack through each signal pin of every partition instance,
# with the partitions as their timing views (model) or as their netlists (flat). Writes
# boundary_VIEW_CORNER.tsv for scripts/boundary_compare.py into build/fqa_top/reports, or
# into BOUNDARY_OUT. BOUNDARY_TOP names a folder with another copy of the top's final.v
# and final.spef.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(BOUNDARY_VIEW)
set corner $::env(BOUNDARY_CORNER)
array set corner_tag {slow SS fast FF}
set tag $corner_tag($corner)
set out $root/build/fqa_top/reports
if {[info exists ::env(BOUNDARY_OUT)]} {
  set out [file normalize $::env(BOUNDARY_OUT)]
}
set top $root/build/fqa_top
if {[info exists ::env(BOUNDARY_TOP)]} {
  set top [file normalize $::env(BOUNDARY_TOP)]
}

proc fail {message} {
  puts "FAIL boundary $::view $::corner: $message"
  exit 1
}

set inputs [list $top/final.v $top/final.spef]
if {$view eq "flat"} {
  lappend inputs $root/build/fqa_lane_pair/final.v $root/build/fqa_lane_pair/final.spef
} else {
  lappend inputs $root/build/fqa_lane_pair/views/fqa_lane_pair_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# cells
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $root/build/macros/$macro.lib
}

# netlists and parasitics
if {$view eq "flat"} {
  read_verilog $root/build/fqa_lane_pair/final.v
} else {
  read_liberty $root/build/fqa_lane_pair/views/fqa_lane_pair_$corner.lib
}
read_verilog $top/final.v
link_design fqa_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fqa_lane_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition instances"
}
proc read_parasitics {} {
  read_spef $::top/final.spef
  if {$::view eq "flat"} {
    foreach instance $::partitions {
      read_spef -path $instance $::root/build/fqa_lane_pair/final.spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1

# port reference
# at_mean_arrival sets the port budgets against the mean clock arrival at the registers
# it finds. Flat timing would count the partitions' registers, 16.0 ps earlier at FF, and
# the timing views count as registers too, so the partitions are hidden while the SDC is
# read and both runs take the reference from the top's own registers.
rename ::sta::all_registers ::sta::all_registers_with_partitions
proc ::sta::all_registers {args} {
  lmap object [::sta::all_registers_with_partitions {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] in $::partitions} {
      continue
    }
    set object
  }
}
read_sdc $root/constraints/fqa_top_func.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_with_partitions ::sta::all_registers
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "boundary reference [lindex [split $key ,] 0] [get_full_name $pin]"
}
read_parasitics

# boundary pins
set table [open $out/boundary_${view}_$corner.tsv w]
puts $table "pin\tdirection\tsetup_ps\thold_ps"
set count 0
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[regexp {/(clk|VDD|VSS)$} $name]} {
      continue
    }
    # a timing view's input pin is itself the endpoint
    set through -through
    if {$view eq "model" && [get_property $pin direction] eq "input"} {
      set through -to
    }
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths $through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend slacks none
      } else {
        lappend slacks [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
      }
    }
    puts $table "$name\t[get_property $pin direction]\t[join $slacks \t]"
    incr count
  }
}
close $table
puts "figure boundary_${view}_${corner}_pins $count"
if {$count == 0} {
  fail "no partition pins"
}
puts "PASS boundary $view $corner: $count pins"
