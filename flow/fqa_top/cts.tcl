source [file dirname [info script]]/held_nets.tcl
source [file dirname [info script]]/../cts.tcl
