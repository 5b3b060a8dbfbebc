# usage: LEVEL=fqa_top CHECK_DB=build/fqa_top/final.odb openroad -exit scripts/check_routed.tcl
# The routed targets that sign-off does not measure: SLVT share, utilization, channels
# between partitions, hold-buffer area and chain balance. CHECK_CASE names a script that
# edits the database before the checks (tests/cases), CHECK_CHAINS replaces the list of
# chain tables.
set failures 0
proc item {ok name text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $text"
  if {!$ok} {
    incr failures
  }
}

if {[catch {
  set corners {}
  source [file dirname [info script]]/../flow/common.tcl
  if {![file exists $::env(CHECK_DB)]} {
    error "no database $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
} message]} {
  puts "FAIL read $message"
  puts "FAIL"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells
# logic cells are those with a timing view, so fill and taps are left out of the shares
set logic 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name in $sram_masters} {
      set macro_area [expr {$macro_area + [um2 $master]}]
    } else {
      lappend blocks $inst
    }
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [um2 $master]}]
  } elseif {![string match FILL* $name] && ![string match DECAP* $name]} {
    incr logic
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + [um2 $master]}]
    }
  }
}
if {$logic == 0} {
  puts "FAIL cells no logic cells"
  exit 1
}

# SLVT share
set share [expr {100.0 * $slvt / $logic}]
item [expr {$share <= 25.0}] slvt_share "[format %.1f $share]% of $logic cells (at most 25%)"

# hold buffers
# repair_timing names each hold buffer holdN
set hold_share [expr {100.0 * $hold_area / $cell_area}]
item [expr {$hold_share < 8.0}] hold_buffer_area \
  "[format %.1f $hold_share]% of [format %.1f $cell_area] um2 (under 8%)"

# utilization
# a partition's cells, taps and macros over its core, fill left out, at the
# specification's 53% within one point
if {[llength $blocks] == 0} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  item [expr {$utilization >= 0.52 && $utilization <= 0.54}] utilization \
    "[format %.3f $utilization] (0.52 to 0.54)"
}

# channels
# the gap between neighbouring partitions, at most 10 um
if {[llength $blocks] > 1} {
  set spans {}
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set spans [lsort -integer -index 0 $spans]
  set widest 0.0
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set widest [expr {max($widest, double([lindex $right 0] - [lindex $left 1]) / $dbu)}]
  }
  item [expr {$widest <= 10.0}] channels "widest [format %.3f $widest] um between [llength $blocks] partitions (at most 10 um)"
}

# chain balance
# every chain of the block within 10% of the mean length, the partitions' chains
# counted once for each instance
set tables [list $build/scan_chains.txt]
if {[llength $blocks] > 0} {
  set tables [list $root/build/fqa_lane_pair/scan_chains.txt $build/scan_chains.txt]
}
if {[info exists ::env(CHECK_CHAINS)]} {
  set tables $::env(CHECK_CHAINS)
}
set lengths {}
foreach table $tables {
  if {![file exists $table]} {
    item 0 chain_balance "no chain table $table"
    continue
  }
  set copies [expr {[string match *fqa_lane_pair* $table] && [llength $blocks] > 0 ? [llength $blocks] : 1}]
  set file [open $table]
  set found {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain \d+ \S+ \S+ (\d+) } $line -> length]} {
      lappend found $length
    }
  }
  close $file
  if {[llength $found] == 0} {
    item 0 chain_balance "no chains in $table"
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    lappend lengths {*}$found
  }
}
if {[llength $lengths] > 0} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]
  item [expr {$spread <= 10.0}] chain_balance \
    "[llength $lengths] chains of $shortest to $longest flops, mean [format %.1f $mean], [format %.1f $spread]% off (within 10%)"
}

puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]
