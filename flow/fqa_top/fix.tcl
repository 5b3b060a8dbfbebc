# Last repairs of the top on its routed database, each against a figure that sign-off or
# flat timing reads on route-9 (signoff-11):
#   clock slew 72.0 ps at TT at 11 clock pins of one leaf, whose 30 registers lie in two
#     groups 14 um apart, the far one reached over M2 and M3;
#   shift hold -93.4 ps at SS at partition 1's scan inputs, which the shift constraints
#     time from the partition's clock pin (the phase has no register at the top);
#   flat func hold -8.4 ps at FF on descriptor inputs of partition 0, since flat timing
#     takes the port reference 16.0 ps earlier than the top's own registers.
#   shift hold -17.6 ps at SS at partition 2's scan inputs after fix-1, whose repair
#     check on clk read the phase's check up to 14 ps better.
# Only the cells that the repairs add or resize move, and only their nets are routed again.
set corners {slow typical fast}

# settings (here, not in settings.tcl, which every stage of the top reads)
# flat timing's port reference at FF lies 16.0 ps before the top's, and a partition loses
# about 4 ps more inside the flat block. A second run with 35 ps here and 20 ps more on
# the scan inputs inserted 499 buffers against 163, left setup at +17.0 ps against +38.2
# and shift hold at SS at -27.6 ps against -17.6 in sign-off, so these values stand.
set fix_input_hold_offset 20
# the new buffers are timed on estimated wires until they are routed
set fix_hold_margin 8
set fix_setup_margin 15
# an input buffer resized for hold (input_hold below) keeps setup at SS 2 ps over the
# final stage's target (6 ps)
set fix_input_hold_setup_margin 8
# 5 ps under sign-off's 60 ps at TT
set fix_clock_slew 55

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/held_nets.tcl
read_db $build/eco.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# repair constraints
# the func constraints with two changes, written beside the reports:
# - the inputs on clk keep their hold stricter by fix_input_hold_offset, since flat
#   timing reads their hold worse than the partitions' views do;
# - each partition's scan inputs are timed from the partition's clock pin, as the shift
#   constraints time phases 1 to 3, whose registers lie inside the partitions. With the
#   reference pin on both sides of the check, clk through the partition's clock mux gives
#   the hold check of the phase, with the same uncertainty and derates, less the
#   difference in clock reconvergence credit that is measured below.
set source [open $root/constraints/fqa_top_func.sdc]
set text [read $source]
close $source
set clk_inputs {{desc_valid* desc_data*} {drain_valid drain_queue*}}
foreach ports $clk_inputs {
  set line "set_input_delay {*}\$clk_outside -min 0 \[get_ports {$ports}\]"
  set count [regsub -all -- [string map {\[ \\\[ \] \\\] * \\* \{ \\\{ \} \\\} \$ \\\$} $line] $text \
    [string map [list "-min 0" "-min -$fix_input_hold_offset"] $line] text]
  if {$count != 1} {
    error "fix: the func constraints have no line '$line'"
  }
}
set scan_lines {}
foreach pair {1 2 3} {
  set ports [get_ports [lmap bit [lsort -integer [lmap b {0 1 2 3 4 5 6 7} {expr {8 * $pair + $b}}]] {format "scan_in\[%d\]" $bit}]]
  lappend scan_lines "set_input_delay -clock clk -reference_pin \[get_pins u_pair$pair/clk\] -max 530 \[get_ports {[lmap p $ports {get_full_name $p}]}\]"
  lappend scan_lines "set_input_delay -clock clk -reference_pin \[get_pins u_pair$pair/clk\] -min 0 \[get_ports {[lmap p $ports {get_full_name $p}]}\]"
}
foreach bound {max min} limit {530 0} {
  set line "set_input_delay {*}\$clk_outside -$bound $limit \[get_ports scan_in*\]"
  set index [string first $line $text]
  if {$index < 0} {
    error "fix: the func constraints have no line '$line'"
  }
}
# the top's own scan inputs (chains 0 to 7 and 32 on) keep the top's reference, with
# their hold stricter by the same offset as the other inputs on clk: route-11 met their
# func hold at FF in sign-off and missed it by 6.8 ps in flat timing
set top_scan_inputs {}
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> bit
  if {$bit < 8 || $bit >= 32} {
    lappend top_scan_inputs "{[get_full_name $port]}"
  }
}
foreach bound {max min} limit {530 0} {
  set line "set_input_delay {*}\$clk_outside -$bound $limit \[get_ports scan_in*\]"
  set offset_limit [expr {$bound eq "min" ? -$fix_input_hold_offset : $limit}]
  set replacement "set_input_delay {*}\$clk_outside -$bound $offset_limit \[get_ports {[join $top_scan_inputs]}\]"
  if {$bound eq "min"} {
    append replacement "\n[join $scan_lines \n]"
  }
  set index [string first $line $text]
  set text [string replace $text $index [expr {$index + [string length $line] - 1}] $replacement]
}
set fix_sdc $build/reports/fix.sdc
set target [open $fix_sdc w]
puts $target "# written by flow/fqa_top/fix.tcl from constraints/fqa_top_func.sdc, for the repair only"
puts -nonewline $target $text
close $target

# extracted parasitics
# every corner reads the same extraction, since the kit has one rules file. It is read
# before the SDC, which picks its port reference registers at the mean clock arrival,
# and again after it, so that its port loads count. The extraction runs in a session of
# its own, because this one keeps the unchanged nets' routed wires.
proc extract {db spef} {
  exec env LEVEL=fqa_top EXTRACT_DB=$db EXTRACT_SPEF=$spef \
    openroad -threads 4 -no_init -no_splash -exit $::root/flow/fqa_top/extract.tcl \
    >& [file rootname $spef]_extract.log
}
extract $build/eco.odb $build/reports/fix_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/fix_before.spef
}
set ::clock_tree_built 1
read_sdc $fix_sdc
# shift paths get their hold repair with scan_en free. test_mode stays at 0, so that clk
# alone reaches the partitions' clock pins, which the scan inputs' references name; with
# it free, scan_clk's phases reach them too, and the reference pin then launches from
# scan_clk against a capture on clk.
unset_case_analysis [get_ports scan_en]
# scan_en keeps the scan ports' zero minimum against the registers' mean clock
# arrival, as in shift, so that its hold is repaired here. Its setup is timed in shift.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
foreach corner $corners {
  read_spef -corner $corner $build/reports/fix_before.spef
}

# scan inputs against the shift constraints
# sign-off times partitions 1 to 3's scan inputs on their phases, and its clock
# reconvergence credit there stops at the phase's capture gate, short of the partition's
# clock pin. The check on clk above therefore reads better, by 5, 14 and 21 ps on
# partitions 1 to 3 of fix-1. Each of these ports is made stricter here by what it reads
# better at SS than the shift constraints read on this same database, one corner loaded.
proc shift_hold {db spef table} {
  exec env LEVEL=fqa_top SHIFT_HOLD_DB=$db SHIFT_HOLD_SPEF=$spef SHIFT_HOLD_OUT=$table \
    openroad -threads 4 -no_init -no_splash -exit $::root/flow/fqa_top/shift_hold.tcl \
    >& [file rootname $table].log
  set slacks {}
  set source [open $table]
  foreach line [split [string trim [read $source]] "\n"] {
    lassign [split $line "\t"] pin slack
    dict set slacks $pin $slack
  }
  close $source
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  return [list $slacks $worst]
}
lassign [shift_hold $build/eco.odb $build/reports/fix_before.spef $build/reports/fix_shift_hold_before.tsv] \
  shift_slacks worst
puts "figure fix_shift_hold_before_slow_ps [format %.1f $worst]"
set calibrated 0
dict for {name shift_slack} $shift_slacks {
  if {![regexp {^u_pair([123])/} $name -> pair]} continue
  set ends [find_timing_paths -to [get_pins $name] -path_delay min -scenes slow -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "fix: $name has no hold check in the repair constraints"
  }
  set end [lindex $ends 0]
  set offset [expr {[sta::time_sta_ui [$end slack]] - $shift_slack}]
  set start [get_full_name [get_property $end startpoint]]
  if {$offset > 0} {
    set_input_delay -clock clk -reference_pin [get_pins u_pair$pair/clk] -min [format %.1f [expr {-$offset}]] [get_ports $start]
    puts "fix: $start to $name [format %.1f $offset] ps stricter"
    incr calibrated
  }
}
puts "figure fix_scan_inputs_calibrated $calibrated"

proc report_figures {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts "figure fix_setup_${when}_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts "figure fix_hold_${when}_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  }
}
# the worst slew at a register's clock pin at one corner, with its pin
proc register_clock_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}
proc worst_register_clock_slew {corner} {
  set worst 0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [register_clock_slew $pin $corner]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# the placement and pins of every cell and net, to find what a round of edits changes
proc snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap it [$net getITerms] {$it getName}]]
    }
  }
  return [list $placed $pins]
}

# Legalises and routes a round of edits since the snapshot. The cells that were there
# before stay where they are, and only the nets with new pins and those of new, moved or
# resized cells lose their wires. Every other net keeps its wires, since routing every net
# again after route-13's repairs left setup at -0.5 ps and hold at FF at -1.2 ps.
# The repairs also take the wires of some nets whose pins they leave as they were: in
# the hold round of route-16 and route-16b, on equal databases, the hold repair left 22
# and 6 such nets at input buffers of u_pair3's descriptor pins without wires. Those nets
# lay on the worst paths of the endpoints that the repairs set out to mend, so every net
# on those paths (repair_paths, taken before each repair) is routed again with the
# changed nets, whatever the repair did. Nets without wires off those paths are routed
# too and listed (fix_ROUND_nets_unchanged_without_wires): route-17 and route-17b both
# listed desc_ready[7] and net4884 in the hold round. A set that differs from build to
# build shows in make compare-builds. A net left without wires after the detailed route
# stops the stage.
# The guides come from a full global route, which writes guides for every net and
# destroys no wire. An incremental global route (-start_incremental/-end_incremental)
# destroyed and rerouted the wires of more nets than were changed, and not the same
# nets from build to build: in route-15 and route-15b, on equal eco databases, the hold
# round routed 157 and 143 nets and the final routes of 23 nets differed.
proc route_changes {before round} {
  global build
  set block [ord::get_db_block]
  lassign $before placed pins
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      incr added
    }
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap it [$net getITerms] {$it getName}]]} {
      dict set changed $name 1
    }
  }
  puts "figure fix_${round}_cells_added $added"
  puts "figure fix_${round}_nets_changed [dict size $changed]"
  global repair_paths
  set on_paths 0
  foreach name $repair_paths {
    if {![dict exists $changed $name] && [$block findNet $name] ne "NULL"} {
      dict set changed $name 1
      incr on_paths
    }
  }
  set repair_paths {}
  puts "figure fix_${round}_nets_on_repair_paths $on_paths"
  if {[dict size $changed] == 0} {
    return
  }
  global_route -congestion_report_file $build/reports/fix_${round}_congestion.rpt

  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted [unrouted_nets]
  puts "figure fix_${round}_nets_routed [llength $unrouted]"
  set lost {}
  foreach name $unrouted {
    if {![dict exists $changed $name]} {
      lappend lost $name
    }
  }
  puts "figure fix_${round}_nets_unchanged_without_wires [llength $lost] [lrange $lost 0 19]"
  detailed_route -output_drc $build/reports/fix_${round}_drc.rpt -verbose 1
  set violations [router_violations $build/reports/fix_${round}_drc.rpt]
  puts "figure fix_${round}_drc_violations $violations"
  stage_check "router violations after the $round round" $violations <= 0
  set open [unrouted_nets]
  puts "figure fix_${round}_nets_without_wires_after [llength $open] [lrange $open 0 19]"
  stage_check "nets without wires after the $round round" [llength $open] <= 0
  # FIX_DEFS=1 writes each round's routed DEF, to compare two builds round by round
  if {[info exists ::env(FIX_DEFS)]} {
    write_def $build/reports/fix_${round}.def
  }
}
# the nets on the worst path to each endpoint under margin, for setup (max) or hold
# (min), added to repair_paths
set repair_paths {}
proc note_repair_paths {path_delay margin} {
  global repair_paths
  set block [ord::get_db_block]
  set names {}
  foreach name $repair_paths {
    dict set names $name 1
  }
  set ends [find_timing_paths -path_delay $path_delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} {
        set term [$block findBTerm [get_full_name $pin]]
      }
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set names [$net getName] 1
      }
    }
  }
  set repair_paths [lsort [dict keys $names]]
  puts "figure fix_repair_paths_${path_delay} [llength $ends] endpoints, [llength $repair_paths] nets"
}
# the nets with two or more pins and no wires
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [snapshot]

# clock leaves
# a leaf with a register clock pin over fix_clock_slew ps at TT is split at the widest gap
# between its registers in x: the registers beyond the gap get a buffer of the leaf's own
# master on the leaf's parent net, so their depth stays the same. The buffer starts at
# the register nearest their centroid. The centroid itself can lie inside a partition
# when the registers sit on both sides of it, as those of the south channel and the
# north strip do, and the legalizer then drops the buffer beside the partition's edge.
set leaf_corner typical
lassign [worst_register_clock_slew $leaf_corner] slew pin
puts "figure fix_clock_slew_before_tt_ps [format %.1f $slew] at $pin"
set split_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[register_clock_slew $pin $leaf_corner] <= $fix_clock_slew} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $split_leaves $net] < 0} {
    lappend split_leaves $net
  }
}
set split_count 0
foreach net $split_leaves {
  set driver ""
  set sinks {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set driver [$it getInst]
    } else {
      lassign [$it getAvgXY] ok x y
      lappend sinks [list $x $y $it]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set step [expr {[lindex $sinks $i 0] - [lindex $sinks [expr {$i - 1}] 0]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  # the registers on the far side of the gap from the leaf's buffer move
  lassign [$driver getLocation] dx
  if {$dx < [lindex $sinks $cut 0]} {
    set moved [lrange $sinks $cut end]
  } else {
    set moved [lrange $sinks 0 [expr {$cut - 1}]]
  }
  set parent ""
  foreach it [$driver getITerms] {
    if {[$it isInputSignal]} {
      set parent [$it getNet]
    }
  }
  set name [$driver getName]_split
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set branch [odb::dbNet_create $block [$net getName]_split]
  $branch setSigType CLOCK
  set sx 0
  set sy 0
  foreach sink $moved {
    lassign $sink x y it
    $it disconnect
    $it connect $branch
    incr sx $x
    incr sy $y
  }
  set count [llength $moved]
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  set nearest ""
  foreach sink $moved {
    lassign $sink x y it
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set location [[$it getInst] getLocation]
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach it [$buffer getITerms] {
    set mterm [$it getMTerm]
    if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} continue
    if {[$it isOutputSignal]} {
      $it connect $branch
    } else {
      $it connect $parent
    }
  }
  puts "fix: leaf [$net getName] split at a gap of [expr {$gap / 1000.0}] um, $count registers to $name"
  incr split_count
}
global_connect
puts "figure fix_leaves_split $split_count"

# the split leaves and their parents are routed and extracted before the repairs, since
# the repairs would time them on the wires that they had before. On route-13 the split
# of leaf 80 added a pin to its parent, whose new route delayed leaf 25 by 4.1 ps at FF
# and left a scan path there at +4.5 ps after a repair that had read +9.8 ps.
set spef $build/reports/fix_before.spef
if {$split_count > 0} {
  route_changes $before clock
  write_db $build/reports/fix_clock.odb
  file delete $spef
  set spef $build/reports/fix_clock.spef
  extract $build/reports/fix_clock.odb $spef
  file delete $build/reports/fix_clock.odb
  set before [snapshot]
}

# parasitics for the repairs
# the resizer estimates the nets that it changes or adds from their Steiner trees. Every
# other net keeps its extracted parasitics, which are read again over the estimates. The
# estimates are made after the leaves are routed, since the estimator stops (EST-0104) on
# nets edited after it ran. With the extraction alone the resizer took wire load models
# for the new buffers (EST-0027), and estimates from global routes stopped the slew repair
# (RSZ-0074) on a net whose global route had not been updated.
source $platform/setRC.tcl
estimate_parasitics -placement
puts "figure fix_setup_estimated_slow_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
foreach corner $corners {
  read_spef -corner $corner $spef
}
file delete $spef
report_figures before
# FIX_DRY=1 reports the figures and worst paths before the repairs and stops
if {[info exists ::env(FIX_DRY)]} {
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  exit
}

# slew
# repaired again on the extracted wires, which the eco stage's repair could only
# estimate for the buffers that it added
puts "figure fix_slew_violations_before [sta::max_slew_violation_count]"
repair_design -slew_margin 30

# setup, then hold
# setup is repaired to fix_setup_margin, since routing the repairs moved setup by up to
# 6.1 ps in a second build of release 1.0 (3.2 to -2.9 ps). Hold is repaired to
# fix_hold_margin against the repair constraints above.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $fix_setup_margin} {
  note_repair_paths max $fix_setup_margin
  repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
}
note_repair_paths min $fix_hold_margin
repair_timing -hold -setup_margin $fix_setup_margin -hold_margin $fix_hold_margin

# input buffers
# the setup repair only sizes cells up, and an input buffer with one partition pin as its
# load is fastest at a middle size. On route-13 the BUFx12f at desc_valid[4] left
# u_pair2's pin at +5.1 ps, and a BUFx6f gave +7.2 ps. Each input buffer on a path under
# fix_setup_margin takes the buffer of its own threshold flavour that gives its paths the
# most setup, unless that costs hold below fix_hold_margin. It runs after the hold
# repair, since the estimator stops (EST-0104) on cells that were swapped before it.
proc through_slack {inst path_delay scene} {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set ends [find_timing_paths -through $output -path_delay $path_delay -scenes $scene]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set input_buffers {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $fix_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set port [$block findBTerm [get_full_name [get_property $end startpoint]]]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} continue
  foreach it [[$port getNet] getITerms] {
    set inst [$it getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $input_buffers $inst] < 0} {
      lappend input_buffers $inst
    }
  }
}
set resized 0
foreach inst $input_buffers {
  set original [[$inst getMaster] getName]
  regexp {_([A-Z]+)$} $original -> flavour
  set best $original
  set best_setup [through_slack $inst max slow]
  set hold_floor [expr {min([through_slack $inst min fast], $fix_hold_margin)}]
  set masters [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_$flavour] {get_name $cell}]]
  foreach master $masters {
    if {[string match *xp* $master] || [string match *x1p* $master]} continue
    replace_cell [$inst getName] $master
    set setup [through_slack $inst max slow]
    if {$setup > $best_setup && [through_slack $inst min fast] >= $hold_floor} {
      set best $master
      set best_setup $setup
    }
  }
  replace_cell [$inst getName] $best
  if {$best ne $original} {
    puts "fix: [$inst getName] $original to $best, setup [format %.1f $best_setup] ps"
    incr resized
  }
}
puts "figure fix_input_buffers_resized $resized"

# input hold
# a hold buffer delays an input by at least its own delay, which at SS can cost more
# setup than the input has: the hold repair left u_pair3/desc_valid[0] at -6.6 ps
# against its stricter constraint in route-15, and again in a second pass with setup
# kept at only 8 ps and hold at 0 (RSZ-0066, on route-15's eco database), and flat
# timing read func hold at FF at -2.7 ps there. An input buffer that still drives a
# hold miss takes the buffer of any size and threshold flavour that meets hold with the
# most setup, setup kept at fix_input_hold_setup_margin, or else the one with the most
# hold. On route-16's fix database it took input4428 from BUFx6f to BUFx24 (SLVT), hold
# -7.2 to -0.7 ps at FF against the stricter constraint, setup +10.5 ps at SS.
proc input_hold {} {
  global fix_input_hold_setup_margin
  set block [ord::get_db_block]
  set buffers {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set port [$block findBTerm [get_full_name [get_property $end startpoint]]]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"} continue
    foreach it [[$port getNet] getITerms] {
      set inst [$it getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $buffers $inst] < 0} {
        lappend buffers $inst
      }
    }
  }
  set masters [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_*] {get_name $cell}]]
  set resized 0
  foreach inst $buffers {
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set original_hold [through_slack $inst min fast]
    set best $original
    set best_key [list 0 $original_hold]
    foreach master $masters {
      if {[string match *xp* $master] || [string match *x1p* $master]} continue
      replace_cell $name $master
      set setup [through_slack $inst max slow]
      set hold [through_slack $inst min fast]
      if {$setup < $fix_input_hold_setup_margin} continue
      # hold met ranks first, then setup; otherwise hold
      set key [expr {$hold >= 0 ? [list 1 $setup] : [list 0 $hold]}]
      if {[lindex $key 0] > [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
        set best $master
        set best_key $key
      }
    }
    replace_cell $name $best
    puts "fix: input hold at $name: $original to $best, hold [format %.1f $original_hold] to [format %.1f [through_slack $inst min fast]] ps at FF, setup [format %.1f [through_slack $inst max slow]] ps at SS"
    if {$best ne $original} {
      incr resized
    }
  }
  puts "figure fix_input_hold_buffers_resized $resized"
}
input_hold
route_changes $before repair

# hold on the routed repairs
# the hold repair timed its own buffers' nets on estimates, and on route-14 the path from
# u_pair1's dec_data[90] to u_event_channel.tap_kind[6] came out of routing at +3.7 ps at
# FF. Hold is repaired once more on a new extraction, and only what that changes is
# routed again.
write_db $build/reports/fix_repair.odb
extract $build/reports/fix_repair.odb $build/reports/fix_repair.spef
file delete $build/reports/fix_repair.odb
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/reports/fix_repair.spef
}
file delete $build/reports/fix_repair.spef
report_figures routed
set before [snapshot]
note_repair_paths min $fix_hold_margin
repair_timing -hold -setup_margin $fix_setup_margin -hold_margin $fix_hold_margin
input_hold
route_changes $before hold
check_antennas -report_file $build/reports/fix_antennas.txt

# the database is written ahead of extraction, which drops the router's patches
write_db $build/fix.odb

# timing after the repairs, on a new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/fix_after.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/fix_after.spef
}
lassign [shift_hold $build/fix.odb $build/reports/fix_after.spef $build/reports/fix_shift_hold_after.tsv] \
  shift_slacks worst
file delete $build/reports/fix_after.spef
puts "figure fix_shift_hold_after_slow_ps [format %.1f $worst]"
report_design_area
report_figures after
lassign [worst_register_clock_slew $leaf_corner] slew pin
puts "figure fix_clock_slew_after_tt_ps [format %.1f $slew] at $pin"
stage_check "register clock slew at TT (ps)" [format %.1f $slew] <= 60
set slew_violations [sta::max_slew_violation_count]
puts "figure fix_slew_violations $slew_violations"
stage_check "slew violations" $slew_violations <= 0
stage_check "capacitance violations" [sta::max_capacitance_violation_count] <= 0
stage_check "shift hold at SS (ps)" [format %.1f $worst] >= $final_hold_target
stage_verdict fix
