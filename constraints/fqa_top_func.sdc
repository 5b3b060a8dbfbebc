source /opt/signoff/sdc.tcl

# clocks
# aclk is clk divided by two outside the block, and both enter with their rising edges
# aligned, so the two are synchronous and timed against each other.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name aclk -period 2352 [get_ports aclk]
# scan_clk only reaches the capture gates in func mode, where it is idle
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# the pins may skew clk against aclk by 20 ps, which adds to the uncertainty in both directions
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 55 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]

# flow stages
# the flow's stages free test_mode and scan_en, so that shift paths get their hold
# repair, and the clock muxes then pass scan_clk to every register beside clk and aclk.
# The two never meet in one mode, so in the stages, and only there, they are kept
# apart. There too scan_clk reaches the partitions on other phases than the top's
# registers, over functional paths that shift, with scan_en at 1, never uses.
if {[info exists ::env(FQA_FLOW)]} {
  set_clock_groups -logically_exclusive -group [get_clocks {clk aclk}] -group [get_clocks scan_clk]
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == fqa_lane_pair" *]]
  set_false_path -from [get_clocks scan_clk] -through [get_pins $partition_pins -filter "direction == output"]
  set_false_path -through [get_pins $partition_pins -filter "direction == input"] -to [get_clocks scan_clk]
}

# mode
# functional mode, with the clock muxes on clk and aclk
set_case_analysis 0 [get_ports test_mode]
# functional mode, with every scan flop taking D
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
# the partitions' views keep only the latest clock-to-output arc, whose earliest
# arrival lies up to 4.5% below it at SS, so their early derate is 0.90
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fqa_lane_pair]

# drivers and loads
# every input is driven by a buffer of the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# a neighbouring block's input buffer and about 40 um of wire
set_load 10 [all_outputs]

set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# descriptors, north
set_input_delay {*}$clk_outside -max 530 [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {desc_valid* desc_data*}]
# the ingress crossbar samples desc_ready like a decision, so it gets the decisions' budget
set_output_delay {*}$clk_outside -max 470 [get_ports desc_ready*]
set_output_delay {*}$clk_outside -min 0 [get_ports desc_ready*]

# decisions, south
set_output_delay {*}$clk_outside -max 470 [get_ports {dec_valid* dec_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {dec_valid* dec_data*}]

# drain reports, south
set_input_delay {*}$clk_outside -max 590 [get_ports {drain_valid drain_queue*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {drain_valid drain_queue*}]
# the queue manager samples drain_ready like a decision, so it gets the decisions' budget
set_output_delay {*}$clk_outside -max 470 [get_ports drain_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports drain_ready]

# register bus, west
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$aclk_outside -max 1100 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 1100 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# scan chain ends, west
# scan_en is 0 in func mode, so no flop takes its SI pin and a scan input reaches no
# captured data. Setup from scan_in is timed in shift only. The flat timing check shows
# that every path from scan_in ends on an SI pin whose flop has SE at 0.
set_input_delay {*}$clk_outside -max 530 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
# a scan output carries the last register of its chain, which the tester or the next
# block's scan input samples only in shift, so its setup is timed in shift only. The
# flat timing check shows that every path to scan_out starts at a chain's last register.
# Its hold keeps the zero minimum of the other outputs.
set_false_path -setup -to [get_ports scan_out*]

# capture mask
# the mask register is clocked by clk through the test control gate and feeds the
# capture gates' enables on scan_clk. The gate opens only for a clk-domain reset or a
# TEST_CONTROL write, so with test_mode held at 0 clk reaches the register and these
# paths are timed. It is written only with test_mode at 0 and scan_clk idle, so it is
# static wherever scan_clk samples it. The bound keeps the path within one clk period
# of the write.
set_max_delay 1176 -ignore_clock_latency -from [get_pins {u_regfile.capture_mask*/CLK}] \
  -to [get_pins {u_clock_control.g_phase*.u_capture_gate.u_cell/ENA}]
set_false_path -hold -from [get_pins {u_regfile.capture_mask*/CLK}] \
  -to [get_pins {u_clock_control.g_phase*.u_capture_gate.u_cell/ENA}]

# asynchronous resets, west
# each reset enters a two-flop synchronizer on its own clock. The bound keeps the wire to
# the registers within one clk period, and hold is meaningless for an asynchronous input.
# axi_rst_n also clears its synchronizer at once and so gates the AXI readies and valids
# on their way out. That path keeps the AXI outputs' budget, since the bound would take
# their output delay from a single clk period.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$aclk_outside 0 [get_ports axi_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
