# cell and wire delays of a level's routed netlist for the timed scan shift
# environment: SDF_LEVEL (fqa_lane_pair or fqa_top), SDF_CORNER (slow or fast), SDF_FILE
# for the output, SDF_NETLIST to replace the level's own netlist
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(SDF_LEVEL)
set corner $::env(SDF_CORNER)
set sdf [file normalize $::env(SDF_FILE)]
array set corner_tag {slow SS fast FF}
set tag $corner_tag($corner)

proc fail {message} {
  puts "FAIL sdf $::level $::corner: $message"
  exit 1
}

set netlist $root/build/$level/final.v
if {[info exists ::env(SDF_NETLIST)]} {
  set netlist [file normalize $::env(SDF_NETLIST)]
}
set files [list $netlist $root/build/$level/final.spef]
if {$level eq "fqa_top"} {
  lappend files $root/build/fqa_lane_pair/final.v $root/build/fqa_lane_pair/final.spef
}
foreach file $files {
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

# netlists and parasitics
# the top holds four partitions, each with its own copy of the partition's parasitics
if {$level eq "fqa_top"} {
  read_verilog $root/build/fqa_lane_pair/final.v
}
read_verilog $netlist
link_design $level
read_spef $root/build/$level/final.spef
if {$level eq "fqa_top"} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == fqa_lane_pair" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partition instances"
  }
  foreach instance $partitions {
    read_spef -path $instance $root/build/fqa_lane_pair/final.spef
  }
}

# every driver with loads must carry parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp -line {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation report"
}
puts "figure sdf_${level}_${corner}_unannotated_drivers $unannotated"

# delays before any clock is defined, so that the clock nets keep their real slews
write_sdf -divider . -digits 4 -no_timestamp -no_version $sdf
if {![file exists $sdf]} {
  fail "no $sdf written"
}

# scan output arrivals
# the simulation must see the same clock to scan_out delays. At the top the tap select
# is held at tap 3, its reset value. test_mode and scan_en are left free, because
# OpenSTA disables the clock arc of every ICG whose SE is held at 1, and no path to a
# scan output changes with them.
set clock_port [expr {$level eq "fqa_top" ? "scan_clk" : "clk"}]
create_clock -name scan -period 10000 [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock scan [get_ports scan_out*]
if {$level eq "fqa_top"} {
  for {set bit 0} {$bit < 3} {incr bit} {
    set input [get_pins "u_clock_control.u_delay_line.g_select\\\[$bit\\\].u_select_inv/A"]
    if {$input eq ""} {
      fail "no tap select input $bit"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set_case_analysis [expr {(3 >> $bit) & 1}] $driver
  }
}

# partition clock arrivals
# a partition's clk pin is hierarchical and has no arrival of its own. The SDF puts the
# port at its driver's output with no wire delay, so the driver's arrival is the port's.
# Only the arrival from the scan clock counts, since the functional clk and test_mode
# inputs bring unclocked arrivals to the same pin.
if {$level eq "fqa_top"} {
  set clocks [open [file rootname $sdf].clocks w]
  foreach instance $partitions {
    set net [get_nets -of_objects [get_pins $instance/clk]]
    set drivers {}
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      if {![$pin is_hierarchical]} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      fail "[llength $drivers] drivers of $instance/clk"
    }
    set driver [lindex $drivers 0]
    sta::redirect_string_begin
    report_arrival -digits 3 $driver
    set report [sta::redirect_string_end]
    set rises [regexp -all -inline -line {^\(scan [v^]\) r (-?[0-9.]+):(-?[0-9.]+) } $report]
    if {[llength $rises] != 3} {
      fail "no single rise from the scan clock at [get_full_name $driver]: $report"
    }
    puts $clocks "$instance [lindex $rises 1] [lindex $rises 2] [get_full_name $driver]"
  }
  close $clocks
}

set arrivals [open [file rootname $sdf].arrivals w]
foreach port [get_ports scan_out*] {
  regexp {\[(\d+)\]$} [get_full_name $port] -> chain
  set times {}
  foreach delay {min max} {
    set path_end [find_timing_paths -to $port -path_delay $delay]
    if {$path_end eq ""} {
      fail "no path to [get_full_name $port]"
    }
    lappend times [format %.1f [expr {[$path_end data_arrival_time] * 1e12}]]
  }
  puts $arrivals "$chain [join $times { }]"
}
close $arrivals
puts "PASS sdf $level $corner: $sdf"
