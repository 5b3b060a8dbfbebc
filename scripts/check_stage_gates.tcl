# The stage checks of flow/common.tcl (stage_check, stage_verdict, router_violations)
# on good and bad inputs: a stage with every figure within its limits passes, and a
# stage with router violations, a missing router report, setup under its target or a
# slew miss stops with the figure in its message and keeps its database as
# STAGE_failed.odb. The router reports are written for this check in the router's
# report format (tests/cases/stage_gates/), the bad one with the two M6 shorts that a
# second build of release 1.0 left at u_pair0's west edge.
# Run: LEVEL=fqa_lane_pair BUILD_DIR=build/stage_gates openroad -exit scripts/check_stage_gates.tcl
# With STAGE_GATES_BAD=1 the clean case reads the report with the two shorts, and the
# check must fail.
set corners {}
source [file dirname [info script]]/../flow/common.tcl
set cases $root/tests/cases/stage_gates
file mkdir $build
set results {}

# runs body; records whether it stopped with an error whose message holds want, or
# passed when want is empty
proc expect {name want body} {
  global results stage_misses
  set stage_misses {}
  set failed [catch {uplevel 1 $body} message]
  if {$want eq ""} {
    set ok [expr {!$failed}]
  } else {
    set ok [expr {$failed && [string first $want $message] >= 0}]
  }
  puts "[expr {$ok ? "as expected" : "NOT AS EXPECTED"}]: $name: [expr {$failed ? "stopped: $message" : "passed"}]"
  lappend results $ok
}

set clean_report $cases/drc_clean.rpt
if {[info exists ::env(STAGE_GATES_BAD)]} {
  set clean_report $cases/drc_two_shorts.rpt
}
expect "clean router report" "" {
  stage_check "router violations" [router_violations $clean_report] <= 0
  stage_verdict gate_clean
}
expect "two shorts in the router report" "router violations 2 against <= 0" {
  stage_check "router violations" [router_violations $cases/drc_two_shorts.rpt] <= 0
  stage_verdict gate_shorts
}
expect "no router report" "the router wrote no report" {
  stage_check "router violations" [router_violations $cases/no_such_report.rpt] <= 0
  stage_verdict gate_missing
}
expect "figures within the targets" "" {
  stage_check "setup at SS (ps)" 9.0 >= 6
  stage_check "hold at FF (ps)" 6.0 >= 6
  stage_check "slew violations" 0 <= 0
  stage_verdict gate_met
}
# release 1.0's second build: setup -2.9 ps after its post-route stage, one slew miss
set odb [open $build/gate_missed.odb w]
close $odb
expect "setup and slew missed" "setup at SS (ps) -2.9 against >= 6; slew violations 1 against <= 0" {
  stage_check "setup at SS (ps)" -2.9 >= 6
  stage_check "slew violations" 1 <= 0
  stage_verdict gate_missed
}
if {[file exists $build/gate_missed.odb] || ![file exists $build/gate_missed_failed.odb]} {
  puts "NOT AS EXPECTED: the failed stage's database was not kept as gate_missed_failed.odb"
  lappend results 0
} else {
  puts "as expected: the failed stage's database is kept as gate_missed_failed.odb"
  lappend results 1
}

set good [llength [lsearch -all $results 1]]
puts "stage gates: $good of [llength $results] cases as expected"
if {$good != [llength $results]} {
  exit 1
}
