set corners {}
source [file dirname [info script]]/../common.tcl
load_design floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell grid
# the M6 straps are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 strap pairs
# each stretch of rows between SRAM halos gets its own pairs, the first and last
# strap_clearance inside its ends and the pitch cut down from strap_pitch to fit, so
# that both ends of every rail are fed. Route-7, with one plain pitch centred on the
# centre line, left 4.8 um of rail beside each outer column fed from one end (0.94% at
# a clock buffer there). With one pitch cut to fit between the outer columns, route-8
# put lane 1's inner VSS strap 0.02 um from the centre column's halo, where pdngen cut
# it over the column's height (0.85%).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set pair_width [expr {2 * 0.12 + 0.072}]
set core_right [expr {double([$core xMax]) / $dbu}]
set edges [list $core_left $core_right]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach edge [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}]] {
      if {$edge > $core_left && $edge < $core_right} {
        lappend edges $edge
      }
    }
  }
}
set edges [lsort -real -unique $edges]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set span [expr {$right - $left - 2 * $strap_clearance - $pair_width}]
  if {$span < 0} {
    continue
  }
  set pairs [expr {max(1, int(ceil($span / $strap_pitch)))}]
  set pitch [expr {floor($span / $pairs * $dbu) / $dbu}]
  set offset [expr {$left - $core_left + $strap_clearance}]
  puts "figure m5_straps [format "%.3f %.3f" $left $right] pairs [expr {$pairs + 1}] pitch [format %.3f $pitch]"
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset \
    -number_of_straps [expr {$pairs + 1}]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# the SRAMs' supply pins are M4 bars across their width, reached by the M5 straps above them
define_pdn_grid -name sram -macro -cells $sram_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
