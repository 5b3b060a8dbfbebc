# the func constraints with 2 ns of setup uncertainty on clk, which no path can meet
source constraints/fqa_top_func.sdc
set_clock_uncertainty -setup 2000 [get_clocks clk]
