# the shift constraints with scan_en at 0, so the functional inputs reach D pins that
# their flops sample, and the bound without hold would hide real paths
source constraints/fqa_top_shift.sdc
set_case_analysis 0 [get_ports scan_en]
