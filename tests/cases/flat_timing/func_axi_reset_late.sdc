# the func constraints with a 100 ps bound on the path from axi_rst_n through the AXI
# reset synchronizer's clear to s_axi_wready, which it cannot meet. The main checks keep
# the clear arcs off, so only the check of the paths through clears can see it.
source constraints/fqa_top_func.sdc
set_max_delay 100 -from [get_ports axi_rst_n] -through [all_registers -async_pins] -to [get_ports s_axi_wready]
