# the func constraints with scan_en at 1, so every scan flop takes SI and the dropped
# setup from scan_in would hide real paths
source constraints/fqa_top_func.sdc
set_case_analysis 1 [get_ports scan_en]
