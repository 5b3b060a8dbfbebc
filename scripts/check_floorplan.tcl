# usage: LEVEL=fqa_lane_pair CHECK_DB=build/fqa_lane_pair/placed.odb openroad -exit scripts/check_floorplan.tcl
# CHECK_CASE names a script that edits the database before the checks (tests/cases).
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
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc bbox {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
# true when two boxes share some area
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] in $sram_masters} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } else {
    lappend cells $inst
  }
}

# utilization
# cells, taps and SRAMs over the core, less the area of hardened blocks. Where the level
# sets placed_growth, the placed cells are projected to their routed area with it.
set growth 1.0
if {[info exists placed_growth]} {
  set growth $placed_growth
}
set used 0.0
foreach inst $cells {
  set area [area [bbox $inst]]
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set area [expr {$growth * $area}]
  }
  set used [expr {$used + $area}]
}
foreach inst $macros {
  set used [expr {$used + [area [bbox $inst]]}]
}
set free [area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst $blocks {
  set free [expr {$free - [area [bbox $inst]]}]
}
set utilization [expr {$used / $free}]
lassign $utilization_limits low high
item [expr {$utilization >= $low && $utilization <= $high}] utilization \
  "[format %.3f $utilization] with the placed cells taken at $growth times their area (limits $low to $high)"

# macros
# inside the core, on the manufacturing grid, not overlapping, fixed in place
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst [concat $macros $blocks] {
  lassign [bbox $inst] x0 y0 x1 y1
  set location [$inst getLocation]
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    lappend illegal "[$inst getName] off the grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other [concat $macros $blocks] {
    if {$other ne $inst && [overlaps [bbox $inst] [bbox $other]] && [string compare [$inst getName] [$other getName]] < 0} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
item [expr {[llength $illegal] == 0}] macros_legal \
  "[llength [concat $macros $blocks]] macros[expr {[llength $illegal] ? ": [lrange $illegal 0 4]" : ""}]"

# orientation and pin side
# every SRAM has its pins on one long side, which must face the logic given in the settings
set wrong {}
foreach inst $macros {
  set expected [sram_orientation $inst]
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient] (expected $expected)"
  }
}
item [expr {[llength $wrong] == 0}] macro_orientation \
  "[llength $macros] SRAMs[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# keep-outs
# no cell within the halo of an SRAM
set intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
  lassign [bbox $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps $keepout [bbox $cell]]} {
      lappend intruders "[$cell getName] near [$inst getName]"
    }
  }
}
item [expr {[llength $intruders] == 0}] keepouts \
  "halo $macro_halo um[expr {[llength $intruders] ? ": [llength $intruders] cells, [lrange $intruders 0 2]" : ""}]"

# pins
# each port on its edge and on a routing layer of the level
set misplaced {}
set min_level [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$expected ni $edges || $level < $min_level || $level > $max_level} {
        lappend misplaced "$name on [join $edges /] [[$box getTechLayer] getName] (expected $expected)"
      }
    }
  }
}
item [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength [$block getBTerms]] ports[expr {[llength $misplaced] ? ": [llength $misplaced] misplaced, [lrange $misplaced 0 2]" : ""}]"

# scan flops
# only the flops behind the level's unscanned clock gates may stay plain
set plain 0
set kept 0
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    set gate ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
      }
    }
    if {[lsearch -glob $unscanned_clock_gates $gate] >= 0} {
      incr kept
    } else {
      incr plain
    }
  } elseif {[string match SDF* $master]} {
    incr scan
  }
}
item [expr {$scan > 0 && $plain == 0}] scan_flops "$scan scan flops, $plain plain flops, $kept kept out of the chains"

# routing layers
set layers_ok [expr {[$block getMinRoutingLayer] == $min_level && [$block getMaxRoutingLayer] == $max_level}]
set high_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
set supply_level [[[ord::get_db_tech] findLayer $max_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} {
          lappend high_wires [$net getName]
          break
        }
      }
    }
  }
}
item [expr {$layers_ok && [llength $high_wires] == 0}] routing_layers \
  "signals $min_routing_layer to $max_routing_layer, supply up to $max_supply_layer[expr {$layers_ok ? "" : ", database set to [$block getMinRoutingLayer]-[$block getMaxRoutingLayer]"}][expr {[llength $high_wires] ? ", above: [lsort -unique $high_wires]" : ""}]"

if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
