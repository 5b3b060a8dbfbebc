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

# parasitics before the constraints, so that the port references are chosen on the
# extracted layout, and again after them, since the timer keeps the reduced nets that
# it built before the SDC's loads
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fqa_lane_pair" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partition instances"
}
proc read_parasitics {} {
  read_spef $::root/build/fqa_top/final.spef
  foreach instance $::partitions {
    read_spef -path $instance $::root/build/fqa_lane_pair/final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which in
# shift mode left 2,081 of a partition's 3,633 SI pins without a check. Those pins are
# made don't-care, so that the gate passes the clock as it does on silicon. A gate
# held at 0 on both stays stopped.
set held_gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gate_pins $pin
    }
  }
}
puts "figure flat_${mode}_${corner}_gate_pins_held_open [llength $held_gate_pins]"
if {[llength $held_gate_pins] > 0 && ![info exists ::env(FLAT_GATES_AS_HELD)]} {
  set_logic_dc $held_gate_pins
}

# port reference
# the SDC takes the mean arrival over every register of the block, where sign-off with
# the partitions' timing models sees only the top's own
set offsets {}
dict for {clock pins} [::clock_arrival::latencies] {
  set all {}
  set own {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend all $time
    if {![string match u_pair* [get_full_name $pin]]} {
      lappend own $time
    }
  }
  if {[llength $own] > 0} {
    set offset [expr {([tcl::mathop::+ {*}$all] / [llength $all] - [tcl::mathop::+ {*}$own] / [llength $own]) * 1e12}]
    puts "figure flat_${mode}_${corner}_reference_offset_ps_$clock [format %.1f $offset]"
  }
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

# scan outputs in func mode
# the func constraints drop setup to scan_out, which holds only while every path to it
# starts at the last register of its chain. Chains 0 to 31 run through the partitions,
# 8 to each, and the rest through the top's own registers.
proc last_registers {table prefix offset} {
  if {![file exists $table]} {
    fail "no chain table $table"
  }
  set last {}
  set source [open $table]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+) [+-]$} $line -> chain position flop]} {
      set chain [expr {$chain + $offset}]
      if {![dict exists $last $chain] || $position > [lindex [dict get $last $chain] 0]} {
        dict set last $chain [list $position $prefix[string map {\\ {}} $flop]]
      }
    } elseif {$line ne "" && ![regexp {^(#|chain )} $line]} {
      fail "unparsed line in $table: $line"
    }
  }
  close $source
  return $last
}
set chains_pair $root/build/fqa_lane_pair/scan_chains.txt
set chains_top $root/build/fqa_top/scan_chains.txt
if {[info exists ::env(FLAT_CHAINS)]} {
  lassign $::env(FLAT_CHAINS) chains_pair chains_top
}
set scan_out_faults {}
if {$mode eq "func"} {
  set last_register {}
  foreach pair {0 1 2 3} {
    dict for {chain entry} [last_registers $chains_pair u_pair$pair/ [expr {8 * $pair}]] {
      dict set last_register $chain [lindex $entry 1]
    }
  }
  dict for {chain entry} [last_registers $chains_top "" 0] {
    dict set last_register $chain [lindex $entry 1]
  }
  set scan_out_ends 0
  foreach path_end [find_timing_paths -to [get_ports scan_out*] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1] {
    regexp {\[(\d+)\]$} [get_full_name [$path_end pin]] -> chain
    set pins [lreverse [[$path_end path] pins]]
    set launch ""
    foreach pin [lrange $pins 0 end-1] next [lrange $pins 1 end] {
      if {[$pin instance] ne "NULL" && [$pin instance] eq [$next instance]
          && [get_name [$pin port]] eq "CLK" && [get_name [$next port]] in {Q QN}} {
        set launch [string map {\\ {}} [get_full_name [$pin instance]]]
        break
      }
    }
    incr scan_out_ends
    if {![dict exists $last_register $chain] || $launch ne [dict get $last_register $chain]} {
      lappend scan_out_faults "scan_out\[$chain\] from '$launch'"
    }
  }
  set scan_outputs [llength [get_ports scan_out*]]
  puts "figure flat_${mode}_${corner}_scan_out_paths $scan_out_ends"
  if {$scan_out_ends < $scan_outputs || [dict size $last_register] != $scan_outputs} {
    lappend scan_out_faults "$scan_out_ends paths and [dict size $last_register] chains for $scan_outputs scan outputs"
  }
}

# functional inputs in shift mode
# the shift constraints bound them without a hold check, which holds only while every
# register that they reach takes SI with SE at 1, or has its clock stopped in test mode by
# a clock gate whose enable and test enable are both held at 0
proc clock_stopped {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]
    if {[string match */ICG* $cell]} {
      set inst [get_cells -of_objects $driver]
      set enable [sta::pin_sim_logic_value [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]]
      set test [sta::pin_sim_logic_value [get_pins -of_objects $inst -filter "lib_pin_name == SE"]]
      return [expr {$enable eq "0" && $test eq "0"}]
    }
    if {![regexp {/(BUF|INV|CKINV)} $cell]} {
      return 0
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A"]
  }
  return 0
}
# scan_en is free in the shift constraints, and is held at 1 here for the structure alone
set input_faults {}
if {$mode eq "shift"} {
  set first_scan_flop [lindex [get_cells -hierarchical -filter "ref_name =~ SDFH*"] 0]
  set scan_en_free [expr {[sta::pin_sim_logic_value [get_pins -of_objects $first_scan_flop -filter "lib_pin_name == SE"]] eq "X"}]
  if {$scan_en_free} {
    set_case_analysis 1 [get_ports scan_en]
  }
  set inputs [get_ports -filter "direction == input" {desc_valid* desc_data* drain_valid drain_queue* s_axi_*}]
  set ends 0
  set unread {}
  foreach port $inputs {
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] == 0} {
      lappend unread [get_full_name $port]
    }
    foreach pin $endpoints {
      incr ends
      set inst [$pin instance]
      set se [get_pins -quiet -of_objects $inst -filter "lib_pin_name == SE"]
      set clock [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
      if {[get_name [$pin port]] eq "D" && $se ne "" && [sta::pin_sim_logic_value $se] eq "1"} {
        continue
      }
      if {$clock ne "" && [clock_stopped $clock]} {
        continue
      }
      lappend input_faults "[get_full_name $port] to [get_full_name $pin]"
    }
  }
  # an input that the logic never reads (such as the AXI address's low bits and the
  # protection bits) samples nothing, but every input unread means that the query found nothing
  puts "figure flat_${mode}_${corner}_functional_input_endpoints $ends"
  puts "figure flat_${mode}_${corner}_functional_inputs_unread [llength $unread] ([join $unread { }])"
  if {[llength $unread] == [llength $inputs]} {
    lappend input_faults "no functional input reaches a register"
  }
  if {$scan_en_free} {
    unset_case_analysis [get_ports scan_en]
  }
}

# scan enable in shift
# each SE pin is timed against its phase and each capture gate's enable against scan_clk.
# The spread is the latest arrival of one scan_en edge less the earliest, over the pins of
# a phase, with the derates of both checks
set scan_en_faults {}
if {$mode eq "shift"} {
  set scan_en_phase {}
  foreach delay {max min} {
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set clock [get_name [$path_end target_clk]]
      if {[regexp {^scan_clk_p(\d)$} $clock -> phase]} {
        set kind se
      } elseif {[regexp {g_phase\[(\d)\]\.u_capture_gate} [get_full_name $pin] -> phase]} {
        set kind gate
      } else {
        lappend scan_en_faults "[get_full_name $pin] on $clock"
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
      if {$delay eq "max"} {
        set arrival [expr {$arrival - 4000}]
      }
      dict lappend scan_en_phase "$phase $kind $delay slack" $slack
      dict lappend scan_en_phase "$phase $kind $delay arrival" $arrival
      dict lappend scan_en_phase "$phase arrival" $arrival
    }
  }
  foreach phase {0 1 2 3} {
    foreach kind {se gate} {
      foreach delay {max min} {
        set key "$phase $kind $delay slack"
        if {![dict exists $scan_en_phase $key]} {
          lappend scan_en_faults "no $delay path from scan_en to a $kind pin of phase $phase"
          continue
        }
        set name [expr {$delay eq "max" ? "setup" : "hold"}]
        puts "figure flat_${mode}_${corner}_scan_en_p${phase}_${kind}_${name}_ps [format %.1f [tcl::mathfunc::min {*}[dict get $scan_en_phase $key]]]"
        if {$kind eq "se"} {
          puts "figure flat_${mode}_${corner}_scan_en_p${phase}_se_${name}_pins [llength [dict get $scan_en_phase $key]]"
        }
      }
    }
    if {[dict exists $scan_en_phase "$phase arrival"]} {
      set arrivals [dict get $scan_en_phase "$phase arrival"]
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      puts "figure flat_${mode}_${corner}_scan_en_p${phase}_spread_ps [format %.1f $spread]"
    }
  }
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set untimed_se 0
  foreach flop $scan_flops {
    set pin [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 1e20} {
      incr untimed_se
    }
  }
  puts "figure flat_${mode}_${corner}_scan_enable_pins [llength $scan_flops]"
  puts "figure flat_${mode}_${corner}_scan_enable_pins_untimed $untimed_se"
  if {[llength $scan_flops] == 0} {
    lappend scan_en_faults "no scan flop found"
  }
  if {$untimed_se > 0} {
    lappend scan_en_faults "$untimed_se SE pins without a hold check"
  }
}

# every scan input timed in shift
set untimed_si {}
if {$mode eq "shift"} {
  set scan_inputs [get_pins -hierarchical */SI]
  foreach pin $scan_inputs {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 1e20} {
      lappend untimed_si [get_full_name $pin]
    }
  }
  puts "figure flat_${mode}_${corner}_scan_input_pins [llength $scan_inputs]"
  puts "figure flat_${mode}_${corner}_scan_input_pins_untimed [llength $untimed_si]"
  if {[llength $scan_inputs] == 0} {
    lappend untimed_si "no SI pin found"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts "figure flat_${mode}_${corner}_setup_ps [format %.1f $setup]"
puts "figure flat_${mode}_${corner}_hold_ps [format %.1f $hold]"
puts "figure flat_${mode}_${corner}_unannotated_drivers $unannotated"

# outputs through asynchronous clears
# OpenSTA leaves preset and clear arcs off, so the main figures above time no path from
# a reset pin through a register's clear. Here the arcs are turned on, and every path from
# a port through an asynchronous pin to an output is held to that output's budget. The
# AXI readies and valids are gated by the AXI reset synchronizer, so each must show one.
set clear_faults {}
if {$mode eq "func" && $corner eq "slow"} {
  set async_pins [all_registers -async_pins]
  puts "figure flat_${mode}_${corner}_async_pins [llength $async_pins]"
  set sta_preset_clear_arcs_enabled 1
  set clear_slack {}
  if {[llength $async_pins] > 0} {
    foreach path_end [find_timing_paths -from [all_inputs] -through $async_pins -to [all_outputs] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set output [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      set start [get_full_name [lindex [[$path_end path] pins] end]]
      dict set clear_slack $output $slack
      puts "figure flat_${mode}_${corner}_clear_path_ps $output [format %.1f $slack] from $start"
    }
    report_checks -from [all_inputs] -through $async_pins -to [all_outputs] -path_delay max \
      -group_path_count 1 -format full_clock_expanded -digits 1
  }
  foreach output {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid} {
    if {![dict exists $clear_slack $output]} {
      lappend clear_faults "no path through a clear to $output"
    }
  }
  dict for {output slack} $clear_slack {
    if {$slack < 0} {
      lappend clear_faults "$output [format %.1f $slack] ps"
    }
  }
  if {[dict size $clear_slack] > 0} {
    puts "figure flat_${mode}_${corner}_clear_path_worst_ps [format %.1f [tcl::mathfunc::min {*}[dict values $clear_slack]]]"
  }
}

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
if {[llength $scan_out_faults] > 0} {
  lappend faults "scan outputs [join [lrange $scan_out_faults 0 4] {, }]"
}
if {[llength $input_faults] > 0} {
  lappend faults "[llength $input_faults] functional input endpoints sample in shift: [join [lrange $input_faults 0 4] {, }]"
}
if {[llength $scan_en_faults] > 0} {
  lappend faults "scan_en: [join [lrange $scan_en_faults 0 4] {, }]"
}
if {[llength $clear_faults] > 0} {
  lappend faults "through asynchronous clears: [join [lrange $clear_faults 0 4] {, }]"
}
if {[llength $untimed_si] > 0} {
  lappend faults "[llength $untimed_si] SI pins without a hold check: [join [lrange $untimed_si 0 4] {, }]"
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "PASS flat $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
