source /opt/signoff/sdc.tcl

# clocks
# pair k shifts on phase k and the top's own registers on phase 0. Each phase is generated
# at the output of its capture gate, which scan_en holds open. The tap select is left free,
# so every tap of the delay line is timed.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name scan_clk_p0 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clock_control.g_phase\[0\].u_capture_gate.u_cell/GCLK}]
create_generated_clock -name scan_clk_p1 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clock_control.g_phase\[1\].u_capture_gate.u_cell/GCLK}]
create_generated_clock -name scan_clk_p2 -source [get_ports scan_clk] -divide_by 1 -invert \
  [get_pins {u_clock_control.g_phase\[2\].u_capture_gate.u_cell/GCLK}]
create_generated_clock -name scan_clk_p3 -source [get_ports scan_clk] -divide_by 1 -invert \
  [get_pins {u_clock_control.g_phase\[3\].u_capture_gate.u_cell/GCLK}]
# the functional inputs' own clock, without latency (see functional ports)
create_clock -name scan_inputs -period 10000

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# phases
# no chain passes from one phase to another, so a path between two phases is a
# functional path, which shift never captures with scan_en at 1
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch != $capture} {
      set_false_path -from [get_clocks scan_clk_p$launch] -to [get_clocks scan_clk_p$capture]
    }
  }
}

# mode
# test mode, with the clock muxes on the scan phases. scan_en is left free, so that it
# is timed as a scan port into every SE pin and capture gate
set_case_analysis 1 [get_ports test_mode]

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
# the tester's channels reach the pins through the neighbouring blocks' buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# registers of phases 1 to 3
# where the partitions are timing models, the top holds no register on phases 1 to 3, so
# those phases' ports are timed from the partition's clock pin, the last point of the
# phase in sight. That is earlier than the partition's registers by the partition's own
# latency, which makes hold stricter than the registers' mean arrival would.
set phase_references {}
foreach phase {0 1 2 3} {
  lassign [::clock_arrival::measure scan_clk_p$phase] name sinks means
  if {$phase == 0 || [dict size $sinks] > 0} {
    dict set phase_references $phase [at_mean_arrival scan_clk_p$phase]
  } else {
    dict set phase_references $phase [list -clock scan_clk_p$phase -reference_pin [get_pins u_pair$phase/clk]]
  }
}

# scan chains, west
# the tester's 4 ns, against the phase of the registers at the chain's inner end: bits
# 8k to 8k+7 run through pair k, the rest through the top's own registers
set chain_inputs {}
set chain_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> direction bit
  dict lappend chain_${direction}puts [expr {$bit < 32 ? $bit / 8 : 0}] $port
}
foreach phase {0 1 2 3} {
  set outside [dict get $phase_references $phase]
  set_input_delay {*}$outside -max 4000 [dict get $chain_inputs $phase]
  set_input_delay {*}$outside -min 0 [dict get $chain_inputs $phase]
  set_output_delay {*}$outside -max 4000 [dict get $chain_outputs $phase]
  set_output_delay {*}$outside -min 0 [dict get $chain_outputs $phase]
}

# scan enable, west
# scan_en reaches the scan flops and the capture gate of every phase. It gets the scan
# ports' 4 ns against each phase, and the phase exceptions above keep each delay to its
# own phase's registers. The capture gates are clocked by scan_clk ahead of the phase
# clocks, so each gate is cut from the delays of the other three phases. The test
# program changes scan_en only while scan_clk is held low for a period, which leaves
# every phase at least that period between its edges around the change.
foreach phase {0 1 2 3} {
  set outside [dict get $phase_references $phase]
  set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}
foreach gate {0 1 2 3} {
  foreach phase {0 1 2 3} {
    if {$gate != $phase} {
      set_false_path -from [get_clocks scan_clk_p$phase] \
        -to [get_pins "u_clock_control.g_phase\\\[$gate\\\].u_capture_gate.u_cell/ENA"]
    }
  }
}

# functional ports
# with scan_en at 1 every scan flop takes SI, so no register samples a functional input
# during shift, whatever the neighbouring blocks drive on it. Each input is therefore
# bounded like an asynchronous one, on the phase of the registers behind it: the bound
# keeps the wire to the input register within the scan budget, and hold, which nothing
# samples, is not timed. The inputs are launched by a virtual clock without latency,
# because a phase's latency up to its capture gate or its registers would otherwise enter
# the input delay, where -ignore_clock_latency leaves it (7.0 ns to partition 3's clock
# pin at SS). The
# flat timing check shows that every path from these inputs ends on a D pin whose flop
# has SE at 1 or on a register whose clock test_mode stops, and the scan shift
# simulation drives them with random values throughout the shift. The outputs only toggle as a side effect of shifting, and get the scan budget.
# A lane's ports go against its partition's phase, the rest against phase 0.
set functional_inputs {}
foreach phase {0 1 2 3} {
  set lane_inputs {}
  set lane_outputs {}
  foreach lane [list [expr {2 * $phase}] [expr {2 * $phase + 1}]] {
    lappend lane_inputs {*}[get_ports "desc_valid\[$lane\]"]
    lappend lane_outputs {*}[get_ports "desc_ready\[$lane\]"] {*}[get_ports "dec_valid\[$lane\]"]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
      lappend lane_inputs {*}[get_ports "desc_data\[$bit\]"]
    }
    for {set bit [expr {46 * $lane}]} {$bit < 46 * ($lane + 1)} {incr bit} {
      lappend lane_outputs {*}[get_ports "dec_data\[$bit\]"]
    }
  }
  set outside [dict get $phase_references $phase]
  set_input_delay -clock scan_inputs 0 $lane_inputs
  lappend functional_inputs {*}$lane_inputs
  set_output_delay {*}$outside -max 4000 $lane_outputs
  set_output_delay {*}$outside -min 0 $lane_outputs
}
set p0_outside [dict get $phase_references 0]
set top_inputs [get_ports -filter "direction == input" {drain_valid drain_queue* s_axi_*}]
set top_outputs [get_ports -filter "direction == output" {drain_ready s_axi_*}]
set_input_delay -clock scan_inputs 0 $top_inputs
lappend functional_inputs {*}$top_inputs
# no register samples a functional input in shift: a bound within the scan budget, no hold
set_max_delay 4000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_output_delay {*}$p0_outside -max 4000 $top_outputs
set_output_delay {*}$p0_outside -min 0 $top_outputs

# asynchronous resets, west
# each reset enters a two-flop synchronizer on phase 0. The bound keeps the wire to the
# registers within a tenth of the scan period, and hold is meaningless for an
# asynchronous input. The path from axi_rst_n to the AXI outputs keeps their budget.
set_input_delay {*}$p0_outside 0 [get_ports {rst_n axi_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
