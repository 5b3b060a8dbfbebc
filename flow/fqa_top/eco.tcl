source [file dirname [info script]]/held_nets.tcl

# slew repair on global routes
# with only the extraction read, the resizer has no estimate for the wires of the
# buffers that it adds and takes wire load models for them (EST-0027): on a rebuild of
# route-12's top, net8036 from such a buffer (wire8038, a BUFx2 over about 140 um) then
# reached 0.340 ns at wire7773/A against 0.32 ns, the pin where route-12b failed sign-off,
# and a repair aimed 45% under the limit put in 536 buffers and left setup at -320 ps once
# routed. The repair reads the global routes' estimates instead.
rename repair_design repair_design_on_extraction
proc repair_design {args} {
  estimate_parasitics -global_routing
  repair_design_on_extraction {*}$args
}

source [file dirname [info script]]/../eco.tcl
