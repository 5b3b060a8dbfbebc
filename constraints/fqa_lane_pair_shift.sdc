source /opt/signoff/sdc.tcl

# clock
# the pair shifts on its own phase of the scan clock, which arrives on its clk pin
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# test mode, with the SRAMs idle and the clock gates open. scan_en is left free, so that
# it is timed as a scan port into every SE pin
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# drivers and loads
# every input is driven by a repeater of the top or the tester's channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# a top-level wire of up to 40 um and one cell input
set_load 10 [all_outputs]

set scan_outside [at_mean_arrival scan_clk]

# scan chains
# the tester's 4 ns against this partition's own phase, the top's wire fitting in the rest
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# scan enable, against this partition's own phase like the chains
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# functional ports, which only toggle as a side effect of shifting
set_input_delay {*}$scan_outside -max 4000 [get_ports {desc_valid* desc_data* bcast_* rst_n}]
set_input_delay {*}$scan_outside -min 0 [get_ports {desc_valid* desc_data* bcast_* rst_n}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {desc_ready* dec_valid* dec_data* full_drop*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {desc_ready* dec_valid* dec_data* full_drop*}]
