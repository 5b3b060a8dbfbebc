# usage: BOUNDARY_VIEW=model|flat BOUNDARY_CORNER=slow|fast sta -exit scripts/boundary_timing.tcl
# Worst func setup and hold slack through each signal pin of every partition instance,
# with the partitions as their timing views (model) or as their netlists (flat). Writes
# build/fqa_top/reports/boundary_VIEW_CORNER.tsv for scripts/boundary_compare.py.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(BOUNDARY_VIEW)
set corner $::env(BOUNDARY_CORNER)
array set corner_tag {slow SS fast FF}
set tag $corner_tag($corner)

proc fail {message} {
  puts "FAIL boundary $::view $::corner: $message"
  exit 1
}

set inputs [list $root/build/fqa_top/final.v $root/build/fqa_top/final.spef]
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
read_verilog $root/build/fqa_top/final.v
link_design fqa_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fqa_lane_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition instances"
}
proc read_parasitics {} {
  read_spef $::root/build/fqa_top/final.spef
  if {$::view eq "flat"} {
    foreach instance $::partitions {
      read_spef -path $instance $::root/build/fqa_lane_pair/final.spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/fqa_top_func.sdc
read_parasitics

# boundary pins
set table [open $root/build/fqa_top/reports/boundary_${view}_$corner.tsv w]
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
