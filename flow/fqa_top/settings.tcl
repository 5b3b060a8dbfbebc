set sram_masters {fakeregfile_64x64}
set partition_master fqa_lane_pair

# floorplan
# the top's own cells, taps and SRAMs fill 53% of the west region and the channels, sized
# for 1.3 times the trial netlist's cell area like the partitions
set target_utilization 0.53
set area_growth 1.3
set macro_halo 2.0
set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set grid_step 0.432
set south_channel 10.26
# the strip above the partitions holds the descriptor ports' buffers, 3 um of rows
# beyond the 2 um halo that the taps keep around every macro
set north_margin 5.4
set partition_channel 8.64

# counter SRAMs
# four columns of two in the west region, flush with the top of the core, pins facing east
set counter_columns 4
set counter_orientation MY

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set strap_pitch 5.4
set sram_strap_pitch 1.08
set m7_strap {width 0.544 pitch 10.8}
set mesh_strap {width 1.6 spacing 0.8 pitch 4.8}

# bumps
# VDD and VSS alternate at a 50 um pitch in a checkerboard, and each feeds the M9 straps
# under its 16 um pad
set bump_pitch 50.0
set bump_pad 16.0

# scan
# an RVT tie, which the tie repair of synthesis' LVT ties leaves alone
set scan_tie_cell TIELOx1_ASAP7_75t_R
set flops_per_tie 32
# the test control register stays out of the chains, behind its gate that test_mode stops
set unscanned_clock_gates {u_regfile.u_test_gate.u_cell}

# scan chains
# ten chains of about 456 flops on p0 from scan_in[32] on, beside the partitions' 454 to 455
set scan_chains 10
set scan_port_offset 32
set chain_columns 4
set scan_out_inverter INVx2_ASAP7_75t_L
set shift_phase_roots {u_clock_control.u_clk_mux.u_cell u_clock_control.u_aclk_mux.u_cell}
# the decision and ready outputs come straight from partition pins and need a buffer
set buffered_outputs 1

# placement
set place_density 0.60
set cell_padding 0
set setup_margin 0
# hold is repaired with room for what detailed routing takes. 18 ps put 8.5% of the
# cell area into hold buffers, most of them on scan paths at the fast corner.
set hold_margin 10

# clock tree
# the counter SRAMs lead the top's registers as in the partitions. Partition clock pins are
# fed by their own lines of buffers, and the clocks' trees are balanced to within
# clock_balance_tolerance (ps) at their muxes.
set clock_buffer BUFx12_ASAP7_75t_L
# leaves of 40 registers reached 60.2 ps of slew at the typical corner
set clock_cluster_size 30
set clock_cluster_diameter 80
set sram_clock_lead 60
set delay_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_repeater_distance 80.0
set clock_balance_tolerance 5.0
set clock_balance_step 20.0
set register_clock_muxes {clk u_clock_control.u_clk_mux.u_cell aclk u_clock_control.u_aclk_mux.u_cell}
# the partitions' clock muxes stay out of the tree builder's reach, which would otherwise
# delay them by the top's whole insertion delay, and so do the phases at every mux,
# which it would otherwise balance against one another through the delay line
set held_clock_pins {
  {^u_clock_control\.g_pair\W+\d\W+\.u_pair_mux\.u_cell$} {A1 B1}
  {^u_clock_control\.u_a?clk_mux\.u_cell$} {B1}
}
set min_clock_layer M4

# routing
set min_routing_layer M2
set max_routing_layer M7
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# floorplan IR estimate
# each partition counts its own floorplan run's power (cells and SRAMs)
set macro_watts [dict create fakeregfile_64x64 1.2e-3]
set input_activity 0.5

# floorplan check
set utilization_limits {0.30 0.58}
set max_supply_layer M9
set pin_sides {desc_* north dec_* south drain_* south clk south * west}
proc sram_orientation {inst} {
  global counter_orientation
  return $counter_orientation
}

# post-route repair
# hold on extracted wires keeps the same margin as placement, for the few picoseconds
# that flat timing loses against the partition's views
set eco_hold_margin 10
set eco_setup_margin 10

# stage targets
# the final database must meet these at SS and FF, each timed alone as sign-off times
# it. Two builds of release 1.0's inputs differed at sign-off by up to 5.0 ps of setup and
# 4.7 ps of hold, so a build that meets them still passes one that routes differently.
set final_setup_target 6
set final_hold_target 6
