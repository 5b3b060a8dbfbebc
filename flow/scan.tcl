set corners {}
source [file dirname [info script]]/common.tcl
load_design pdn

set db [ord::get_db]
set block [ord::get_db_block]

# scan flop replacement
# every DFFHQN becomes the SDFH of the same drive and threshold flavour, keeping its name.
# SE takes scan_en. SI is tied low for now, one tie cell for every group of flops in name
# order, and is stitched into chains after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# scan enable delay
# shift times scan_en with the scan ports' zero minimum at every SE pin, and the pins
# nearest the port missed hold there by 8 ps at FF at global route. Two buffers at the
# port delay every SE pin alike, where hold buffers at the pins would crowd the flops.
set scan_enable_buffer BUFx2_ASAP7_75t_R
set net $scan_enable
foreach stage {0 1} {
  set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] scan_enable_delay_$stage]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_enable_$stage]
  [$buffer findITerm Y] connect $net
}
set scan_enable $net

# flops behind the clock gates in unscanned_clock_gates stay plain, since their clock
# stops in test mode and they are kept out of the chains
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    set gate [clock_gate_of $inst]
    if {[lsearch -glob $unscanned_clock_gates $gate] >= 0} {
      incr unscanned
      continue
    }
    lappend flops [$inst getName]
  }
}
set flops [lsort -dictionary $flops]
puts "figure unscanned_flops $unscanned"

set tie_net NULL
set count 0
foreach name $flops {
  if {$count % $flops_per_tie == 0} {
    set tie_index [expr {$count / $flops_per_tie}]
    set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
    set tie [odb::dbInst_create $block [$db findMaster $scan_tie_cell] scan_tie_$tie_index]
    [$tie findITerm L] connect $tie_net
  }
  incr count

  set flop [$block findInst $name]
  regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$flop getMaster] getName] -> drive flavour
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  $flop rename ${name}_replaced
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $flop
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
}
puts "figure scan_flops [llength $flops]"

# supplies of the new cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

write_db $build/scan.odb
