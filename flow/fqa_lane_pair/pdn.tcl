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
# a pair stands just inside the halo of each outer SRAM column, and the pitch is cut
# down from strap_pitch so that the pairs reach the other outer column exactly. Both
# ends of every lane's rows are then fed, and lane 1's grid mirrors lane 0's. Route-7,
# with pairs at a plain pitch centred on the centre line, left 4.8 um of rail beside
# each outer column fed from one end and missed IR (0.94% at a clock buffer there).
# pdngen also cuts a strap that comes within a few tracks of a halo beside the macro,
# as route-8's VSS strap 0.02 um from the centre column's halo was (0.85%), so the
# first pair moves inward until every pair keeps strap_clearance from each halo edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set pair_width [expr {2 * 0.12 + 0.072}]
set outer_edge $core_left
set halo_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend halo_edges [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}]
  if {[$box xMin] == [$core xMin]} {
    set outer_edge [expr {max($outer_edge, double([$box xMax]) / $dbu)}]
  }
}
set strap_offset ""
for {set step 0} {$step < 40} {incr step} {
  set offset [expr {$outer_edge - $core_left + $macro_halo + $strap_clearance + 0.048 * $step}]
  set span [expr {$core_width - 2 * $offset - $pair_width}]
  set pairs [expr {int(ceil($span / $strap_pitch))}]
  set pitch [expr {floor($span / $pairs * $dbu) / $dbu}]
  set clear 1
  for {set pair 0} {$pair <= $pairs} {incr pair} {
    set left [expr {$core_left + $offset + $pair * $pitch}]
    foreach edge $halo_edges {
      if {$edge > $left - $strap_clearance && $edge < $left + $pair_width + $strap_clearance} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set strap_offset $offset
    set core_pitch $pitch
    break
  }
}
if {$strap_offset eq ""} {
  error "no M5 strap offset keeps $strap_clearance um from every halo edge"
}
puts "figure m5_strap_offset_um [format %.3f $strap_offset]"
puts "figure m5_strap_pitch_um [format %.3f $core_pitch]"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_pitch -offset $strap_offset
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
