# the shift constraints with scan_en held at 1, so that no path from scan_en is timed
source constraints/fqa_top_shift.sdc
set_case_analysis 1 [get_ports scan_en]
