===============================================
Route-24 and signoff-35 on the AXI-reset change
===============================================

The change of commit c102c79 and the constraints that followed it (the AXI domain's
reset asserted with axi_rst_n, scan_en timed in shift, the capture mask's exception)
are laid out here by one ``make signoff``. The partition was rebuilt from its scan
stage (route-24) and signed off, and the top was built on it up to its last repair
stage. A trial in a second checkout found two faults ahead of the top's sign-off, and
both were mended before the top reached them. A probe of the routed top then showed
that the func sign-off does not time the capture mask.

Partition
=========

Route-24 ran the partition of commit d307c6a from its scan stage, in the project folder
at 8 threads. Its placement, tree and global route were the same as route-23's (every
instance of the global-route database had route-23's master, place and orientation).
Its post-route stage began from the same figures and made the same slew repair, and
then parted from route-23 in the hold repair and the routes that follow::

   figure eco_setup_before_ps 6.3
   figure eco_hold_before_ps 0.9
   [INFO RSZ-0038] Inserted 32 buffers in 18 nets.
   figure eco_nets_rerouted 22148
   [INFO RSZ-0032] Inserted 763 hold buffers.
   figure eco_setup_ps 11.2           (route-23: 15.9)
   figure eco_hold_ps 7.6             (route-23: 9.5)
   figure final_wns_ps 11.8           (route-23: 17.4)
   figure final_hold_fast_ps 7.6      (route-23: 9.5)

The only change between the two is the name of two nets at the scan_en port. The cause
of the difference was not looked for.

signoff-35, the whole sign-off run of route-24 with ``--record``, gave SIGNOFF PASS with
28 checks passed. rtl, structure, crossings, equiv, power, ir and gatesim, which could
not read route-23's netlist, all passed. In shift the worst setup is now scan_en's::

   setup/func/SS   0.011754 ns, desc_valid[0] to u_lane0.pending_sets[61]$_DFFE_PP_/D
   hold/func/FF    0.007603 ns, u_lane0.s2_desc[3]$_DFF_P_/QN to u_lane0.s2_desc[1]$_DFF_P_/SI
   setup/shift/SS  3.8952 ns, scan_en to u_lane1.pending_sets[96]$_DFFE_PP_/SE
   hold/shift/FF   0.007603 ns, u_lane0.s2_desc[3]$_DFF_P_/QN to u_lane0.s2_desc[1]$_DFF_P_/SI

Crossings in shift
==================

The partition's views from route-23 were taken to a second checkout, and the top's
stages of this commit were run there up to the chain stage (route-24a).
``signoff run --only crossings`` on that chain database failed in shift::

   fail unlisted/shift: 1222 crossings with no [[crossing]] entry: axi_rst_n (asynchronous)
     to u_clock_control.u_arst_sync.rst_sync_n (scan_clk), desc_data[127] (asynchronous) to
     u_pair0.desc_data[127] (scan_clk), desc_data[255] (asynchronous) to u_pair1.desc_data[127]
     (scan_clk_p1) and 45 more

The check takes scan_en at 0. While shift held scan_en at 1 by case analysis, no
functional path reached a register in that mode. With scan_en free, every functional
path into each phase is searched: the functional inputs, the broadcast and the
partitions' outputs between phases, and the two reset synchronizers. These paths are
captured only in a capture cycle, on the one phase that CAPTURE_MASK selects and more
than a scan_clk period after the last shift edge, so each source has held still since
that edge. The top's sign-off configuration now lists them as static in shift with
that reason, and the resets' entry covers both modes. The same check on the same
database then passed, 8 of 8 items.

Held output buffers in the tree stage
=====================================

Route-24a's tree stage then stopped in its design repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output4946/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net4944
   Error: cts.tcl, 259 RSZ-3006

net4944 runs 225 um from a repeater at partition 1 to the held output buffer of
scan_out[11] at the west edge. The chain stage holds every output port's buffer, and
only the post-route stages released them for repair_design. The release is now part of
the top's held-buffer wrapper, which the top's tree and global-route stages load as
well, and a repair that takes a held buffer out fails the stage. Route-24a's tree stage
then passed::

   figure design_buffers_released 468
   figure hold_buffers_released 468
   figure cts_wns_ps 19.9
   figure cts_hold_slow_ps 10.0

Route-24a was stopped there, since the partition of route-24 differs from route-23's.

Top
===

The same ``make signoff`` then built the top of commit 8b898f5 from synthesis on
route-24's partition views (route-24). Its stages read::

   figure cts_wns_ps 18.8
   figure cts_hold_fast_ps 9.9
   figure global_route_wns_before_ps -827.0
   figure global_route_wns_ps -7.0
   figure global_route_hold_fast_ps -1.2
   figure route_drc_violations 0
   figure eco_setup_before_ps 1.8
   figure eco_hold_before_ps -9.2
   figure eco_slew_violations_before 100
   figure eco_nets_rerouted 32722
   figure eco_drc_violations 0
   figure eco_setup_ps 12.1
   figure eco_hold_ps -2.2
   figure eco_slew_violations 0

The last repair stage then read, after its repair round::

   figure fix_repair_cells_added 607
   figure fix_repair_nets_routed 1928
   figure fix_setup_routed_slow_ps 9.5
   figure fix_hold_routed_fast_ps -20.2

Its hold round added 30 cells and routed 196 nets, 40 of them unchanged nets whose
wires its hold repair had destroyed (desc_data[192] and 39 more, as in route-16 to
route-18)::

   figure fix_hold_cells_added 30
   figure fix_hold_nets_routed 196
   figure fix_hold_nets_unchanged_without_wires 40 {desc_data[192]} {desc_data[194]} ...

It was still routing them when this record was written, so the stage's checks, the
final stages and the top's sign-off had not ended.

Sign-off
========

The top's sign-off, flat timing, the scan shift with routed delays, the boundary
comparison, the phase arrivals, the routed checks and the IR drop of the routed top
were therefore not run on this change.

Capture mask in func mode
=========================

The capture-mask exception was checked with OpenSTA on route-24's routed top before
its sign-off, with the func constraints as sign-off reads them::

   report_checks -from u_regfile.capture_mask*/CLK -to u_clock_control.g_phase*.u_capture_gate.u_cell/ENA
   No paths found.
   report_checks -to u_regfile.capture_mask[3]$_SDFFE_PN1P_/D -unconstrained
   Endpoint: u_regfile.capture_mask[3]$_SDFFE_PN1P_ (rising edge-triggered flip-flop)
   Path Group: unconstrained

The mask registers sit behind the test control gate (ICGx1), whose enable is
!test_mode. With test_mode freed and only the clk mux's select held, the same session
timed them: capture_mask[3]/D at +730.4 ps against clk, and the path to phase 0's
capture gate at +1,025.4 ps against the bound. Holding the gate's enable at 1 alone
removed the paths again. So OpenSTA passes no rising edge through this gate once its
enable is constant. The cell's Liberty gives GCLK's rising edge only in its arc without
a condition, beside falling-edge arcs conditioned on ENA and SE. The clock pins still
show clk as their clock, so no check names the registers as unclocked, but nothing into
or out of them is timed in func mode: neither the exception's bound nor the registers'
own setup and hold from the register file. The flow's stages, which free test_mode,
time the same paths against scan_clk (+1,005.6 ps against the 1,176 ps bound at the
top's global route).

A generated clock at the gate's output gave the paths, but its clock starts at the
gate without the clock tree's latency ahead of it (about 0.6 ns at SS), which makes
hold optimistic. One defined from the gate's clock pin did not finish in 10 minutes.
The func sign-off therefore cannot yet show these paths bounded. A mend either keeps
the gate's enable free of the func constants, which means holding test_mode's other
loads instead of its port, or replaces the gate by a register enable in the RTL.
Either changes every stage of the top.

Not done
========

- The top of this change has not reached sign-off, so the AXI outputs' new path from
  axi_rst_n and scan_en's figures at the top (flat timing, per phase) are still to be
  read.
- The capture-mask paths are not timed by the func sign-off (above), and no mend has
  been made.
- The difference between route-23 and route-24 in the partition's post-route stage was
  not looked for.
- No simulation drives scan_en in a scan_clk period without a rising edge.
