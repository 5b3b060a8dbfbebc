# yosys -c cut.tcl -- LANE_CUT_V SOURCE...
lassign $argv lane_file
set sources [lrange $argv 1 end]
set case [file dirname [info script]]

# the SRAMs as black boxes with the kit models' ports
yosys read_verilog -lib rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v
yosys read_slang --top fqa_lane --single-unit --ignore-timing --ignore-assertions $case/icg.v {*}$sources

yosys hierarchy -top fqa_lane
yosys proc
yosys flatten
yosys opt_clean

# each SRAM's inputs become lane outputs, and its read data a lane input
yosys expose -evert fqa_lane/t:fakeregfile_128x64 fqa_lane/t:fakeregfile_64x64
yosys opt_clean
yosys rename fqa_lane lane_cut
yosys stat
yosys write_verilog -noattr $lane_file
