====================================
Top constraints, pins and route-7
====================================

The top was not routed in this round. Its constraints were corrected at their causes,
a pin placement fault was found and fixed, and two attempts to build it on the
partition's route-7 views were stopped. This record gives what was changed, what was
run and what was not.

Shift constraints at the functional inputs
==========================================

Sign-off of route-4 (signoff-4) had shift hold of -188 ps at SS on the descriptor
inputs of partitions 1 to 3, and flat timing -10.6 ps at FF on s_axi_wdata. No register
samples a functional input with scan_en at 1, since every scan flop then takes SI, and
the test control registers kept out of the chains have their clock stopped by
test_mode. The shift constraints now bound every functional input (desc_*, drain_*
and the s_axi_* inputs) at 4 ns from the pin, against the phase of its registers, with
no hold check, as for an asynchronous input. The proof is twofold:

* flat timing in shift mode traces every register that these inputs reach and fails
  unless each takes SI with SE at 1 or has its clock stopped by a gate whose enable
  and test enable are both held at 0. A copy of the shift constraints with scan_en at
  0 (tests/cases/flat_timing/shift_scan_en_low.sdc) must make it fail. On the
  partition's route-6 netlist, as a trial of the same query, all 428 endpoints of its
  inputs passed with scan_en at 1, and all 428 failed with scan_en at 0.
* the scan shift simulation now drives every functional input with a new random value
  every 1.25 ns throughout the shift. The partition's route-8 netlist passes it:

::

   PASS 8 chains, 64 bits each checked after their length, functional inputs random

The early sign-off run of the top on its synthesized netlist (``signoff run
signoff/fqa_top.toml --early build/fqa_top/synth.v``) passes exceptions, constrained
and sdc with the new constraints. Neither flat timing nor the top's whole sign-off has
run on a routed top with them.

Scan outputs in func mode
=========================

The func constraints set a 470 ps setup budget at scan_out, which nothing samples in
func mode, and flat timing's worst func path on route-4 ended there (-22.1 ps,
u_pair3 to scan_out[30]). Setup to scan_out is now timed in shift only. Flat timing
proves it by checking that every path to scan_out starts at the last register of its
chain, as the chain tables list it, and a chain table without chain 0's last register
must make it fail. Not yet run on a routed top.

Port references
===============

Sign-off with the partitions' timing models takes a port's reference from the mean
clock arrival at the top's own registers, and flat timing from the mean over every
register of the block. Sign-off picks its own reference, so both stay. Flat timing now
reads the parasitics before the constraints, as sign-off does, and prints the offset
between the two references. The boundary comparison (make boundary-timing) sets each
partition pin's worst slack through the views against flat timing at SS and FF. Not
yet run on a routed top.

Pin placement
=============

The new pin map check read the top's floorplan abstract against the pin plan and
failed:

::

   FAIL pins descriptors 3 misplaced of 528: desc_ready[0] at x 287.196, outside lane 0 (u_pair0 91.584 to 149.904), ...
   FAIL pins decisions 36 misplaced of 376: dec_valid[4] at x 295.164, outside lane 4 (...), ...

The floorplan placed each lane pin over its partition pin with place_pin
-placed_status, and the later place_pins for the other ports moved 39 of them, those
whose nets also reach the top's own logic, to the middle of the die. Without
-placed_status the pins stay FIRM. The floorplan of the fixed script passes every
group:

::

   PASS pins descriptors 528 pins on north, every lane over its half of its partition
   PASS pins decisions 376 pins on south, every lane over its half of its partition
   PASS pins drain 8 pins on south, west of u_pair0 (91.584)
   PASS pins clk 1 pin on south, 0.036 um from the middle

Route-7 of the top
==================

The top was started on the partition's route-7 views, and stopped in its first clock
tree stage when the pin fault was found. Started again with the fixed floorplan, in a
second checkout whose build folder held route-7's views (commit 93ce342 with the
partition grid of route-7), it passed placement and the tree stage (setup +68.3 ps,
hold +10.2 ps at SS after 3,257 s), and then spent an hour in the fast-corner hold
repair without finishing its first iteration:

::

   figure cts_hold_fast_before_ps -29.1
   [INFO RSZ-0046] Found 2143 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -29.116 | -659.264 | u_regfile.counter_read_lane[0]$_DFFE_PP_/D

It was stopped there, because the partition had meanwhile been routed again with a
new grid (route-9, see the partition's record) and the top must be built on those
views. Route-5 of the top had stopped at the same point with -30.7 ps on 2,155
endpoints. The repair's time goes into common-path pessimism removal through the
delay line's taps, and the next top run needs a shorter path through that stage.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 (120.96 um partition)
     - route-7, second start
   * - die (um)
     - 601.344 x 115.56
     - 584.064 x 115.56
   * - tree stage: setup / hold at SS (ps)
     - not recorded
     - +68.3 / +10.2
   * - fast-corner hold before repair (ps)
     - -30.7 on 2,155 endpoints
     - -29.1 on 2,143 endpoints
   * - lane pins over their lanes
     - not checked
     - 904 of 904 (865 at the first start)

Not run this round on a routed top: the top's sign-off, flat timing, the boundary
comparison, the phase arrivals, the slew comparison between the flow's extraction and
sign-off, scan shift through the block's 42 chains, and the combined IR figure.
