# flat timing of the whole block: the top's and the partition's routed netlists linked
# together, each instance of the partition with its own extracted parasitics
# environment: FLAT_MODE (func or shift), FLAT_CORNER (slow or fast), FLAT_SDC to
# replace the mode's constraints
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $root/constraints/fqa_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc [file normalize $::env(FLAT_SDC)]
}
array set corner_tag {slow SS fast FF}
set tag $corner_tag($corner)

proc fail {message} {
  puts "FAIL flat $::mode $::corner: $message"
  exit 1
}

foreach file [list $root/build/fqa_top/final.v $root/build/fqa_lane_pair/final.v \
    $root/build/fqa_top/final.spef $root/build/fqa_lane_pair/final.spef $sdc] {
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
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
read_verilog $root/build/fqa_lane_pair/final.v
read_verilog $root/build/fqa_top/final.v
link_design fqa_top

set ::clock_tree_built 1
read_sdc $sdc
read_spef $root/build/fqa_top/final.spef
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fqa_lane_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition instances"
}
foreach instance $partitions {
  read_spef -path $instance $root/build/fqa_lane_pair/final.spef
}

# every net must carry parasitics
# a driver without loads, such as the tree builder's dummy loads (clkload), has none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp -line {Found (\d+) unannotated drivers} $annotation]} {
  fail "no annotation report"
}
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {unannotated drivers} $line]} {
    set section drivers
    continue
  }
  if {[regexp {partially annotated} $line]} {
    set section partial
  }
  if {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
      set net [get_nets -quiet $pin_name]
    } else {
      puts "unannotated driver $pin_name (not found)"
      incr unannotated
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "unannotated driver $pin_name"
      incr unannotated
    }
  }
}

# scan inputs in func mode
# the func constraints drop setup from scan_in, which holds only while every path from it
# ends on an SI pin of a flop whose SE is held at 0
set scan_faults {}
if {$mode eq "func"} {
  set scan_ends 0
  foreach path_end [find_timing_paths -from [get_ports scan_in*] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    incr scan_ends
    set se_value ""
    set pins [[$pin instance] pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[get_name [$other port]] eq "SE"} {
        set se_value [sta::pin_sim_logic_value $other]
      }
    }
    $pins finish
    if {[get_name [$pin port]] ne "SI" || $se_value ne "0"} {
      lappend scan_faults "[get_full_name $pin] (SE $se_value)"
    }
  }
  set scan_inputs [llength [get_ports scan_in*]]
  puts "figure flat_${mode}_${corner}_scan_in_endpoints $scan_ends"
  if {$scan_ends < $scan_inputs} {
    lappend scan_faults "$scan_ends endpoints for $scan_inputs scan inputs"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts "figure flat_${mode}_${corner}_setup_ps [format %.1f $setup]"
puts "figure flat_${mode}_${corner}_hold_ps [format %.1f $hold]"
puts "figure flat_${mode}_${corner}_unannotated_drivers $unannotated"

set faults {}
if {$setup < 0} {
  lappend faults "setup [format %.1f $setup] ps"
}
if {$hold < 0} {
  lappend faults "hold [format %.1f $hold] ps"
}
if {$unannotated > 0} {
  lappend faults "$unannotated drivers without parasitics"
}
if {[llength $scan_faults] > 0} {
  lappend faults "scan inputs reach [join [lrange $scan_faults 0 4] {, }]"
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "PASS flat $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
