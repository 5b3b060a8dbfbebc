# yosys -c twin_aig.tcl -- LANE_CUT_V TWIN_SV AIG
lassign $argv lane_file twin_file aig_file

# harness, every flop from 0
yosys read_verilog -formal $lane_file
yosys read_verilog -formal -sv $twin_file
yosys prep -top twin
yosys setundef -zero -init
yosys opt_clean

# clocks and the clock gates' latches as logic, as sby's multiclock does
yosys scc -select
yosys simplemap
yosys select -clear
yosys memory_nordff
yosys clk2fflogic
yosys opt_clean
yosys formalff -setundef -clk2ff -ff2anyinit -hierarchy
yosys chformal -live -fair -cover -remove
yosys opt_clean
yosys check -assert
yosys setundef -undriven -anyseq
yosys opt -fast

# AIG with the assertions as bad-state properties
yosys formalff -assume
yosys flatten
yosys setundef -undriven -anyseq
yosys setattr -unset keep
yosys delete -output
yosys opt -full
yosys techmap
yosys opt -fast
yosys memory_map -formal
yosys formalff -clk2ff -ff2anyinit
yosys simplemap
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -I -B -zinit -no-startoffset $aig_file
