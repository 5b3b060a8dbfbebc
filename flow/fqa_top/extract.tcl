# Extraction of a routed database into a SPEF, for a stage that must keep its routed
# wires as they stand. extract_parasitics drops the router's patches from the session's
# wires, which the detailed router then reads as broken nets.
# environment: EXTRACT_DB, EXTRACT_SPEF
set corners {slow}
source [file dirname [info script]]/../common.tcl
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
