=====================================
Top route-9 and its sign-off
=====================================

The top was built to GDS and views on the partition's route-9 views and signed twice.
Two flow faults stopped the way there: the fast-corner hold repair after the tree ran
for over an hour, and the post-route stage stopped in its slew repair. Sign-off then
found a fault in the shift constraints. This record gives the causes, the fixes and
the figures.

Hold repair after the tree
==========================

Route-7 of the top spent over an hour in the fast-corner hold repair without a result.
A stack sample of the session showed the time in the timer's common-path pessimism
removal, called for the worst setup slack before and after every hold buffer:

::

   sta::CheckCrpr::findCrpr <- PathEndClkConstrained::requiredTime <- Search::seedRequired
   <- Search::wnsTnsPreamble <- Sta::worstSlack <- rsz::RepairHold::repairEndHold

The session frees test_mode and scan_en, so the clock muxes pass scan_clk through the
delay line's eight taps to every register beside clk and aclk. The repair was run three
times on route-7's tree database, each on 4 threads:

.. list-table::
   :header-rows: 1

   * - variant
     - endpoints repaired a second
     - result
   * - test_mode and scan_en free, setup left timed
     - 0.33 to 0.5
     - stopped after 520 of 2,150 endpoints
   * - the same with setup untimed during the repair
     - 0.33 to 0.5
     - stopped; no gain, so not kept
   * - test_mode at 0, scan_en free
     - 1.3
     - 2,202 buffers in 25 minutes, hold +9.9 ps at FF

The top's hold sessions now hold test_mode at 0 (commit 9e77e5d). scan_en stays free,
so every SI path is still repaired, on clk and aclk over the same tree below the muxes
that phase 0 takes in shift. The partition's stages are unchanged, and their databases
came out identical when the changed script was run on them.

Post-route slew repair
======================

The post-route stage found 27 slew violations on extracted wires and stopped in
repair_design:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output4525/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net4523

The chain stage holds every output port's buffer, so that the hold repair cannot
remove it, and the long nets from the partitions' decision pins end on those buffers.
The top's own post-route script (flow/fqa_top/eco.tcl) releases the 468 held buffers
around the slew repair and holds them again before the hold repair. The repair then
resized 23 cells and added 62 buffers on 65 nets, and sign-off's slew check passes
(worst 0.297 ns at place2433/Y against 0.32 ns). On route-4 the same stage had read no
violation, and sign-off found 6 pins over. Those pins' nets likely ended on held
buffers that the older repair passed over, which would explain the disagreement, but
route-4's database was not kept to confirm it.

Route-9 of the top
==================

``make LEVEL=fqa_top gds views`` with 8 threads. Slack is the flow's own figure.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (s)
   * - tree, slow corner
     - func arrivals 441.1 to 457.0 ps at SS; phase 0 at the muxes 244.3 to 249.0 ps;
       setup +72.6 ps, hold +10.1 ps at SS
     - 3,890
   * - tree, fast corner
     - hold -33.8 to +8.5 ps, 2,174 buffers on 2,098 endpoints
     - 1,329
   * - global route
     - setup +37.6 ps, hold at SS +12.7 ps; at FF -18.7 to -0.2 ps (217 buffers)
     - 698
   * - detailed route
     - 0 violations
     - 2,579
   * - post-route stage
     - before: setup +53.8 ps, hold -0.5 ps, 27 slew violations; after: setup +58.0 ps,
       hold +6.2 ps, no slew violation (58 hold buffers, 32,430 nets routed again,
       0 violations)
     - 2,908
   * - views
     - setup +68.5 ps at SS, hold +6.2 ps at FF; clock latency 417.8 / 325.4 / 270.2 ps
       at SS / TT / FF
     -

Sign-off
========

``signoff run signoff/fqa_top.toml --record -j 10`` on commit 3b6acce (signoff-10):
SIGNOFF FAIL, 25 passed. electrical and levels failed only on their pending rows,
which the layout had made stale. DRC, LVS, grid, IR, routing and power passed.

::

   fail setup/shift/SS: -3.2541 ns (at least 0), desc_valid[6] to u_pair3/desc_valid[0]; 260 of 10367 endpoints miss
   fail hold/shift/SS: -0.093396 ns (at least 0), scan_in[9] to u_pair1/scan_in[1]; 9 of 9839 endpoints miss
   fail slew/func/TT: 72.047 ps (at most 60), u_counters.counter_read_data[33]$_DFFE_PP_/CLK; 11 of 4558 pins over

Shift setup at the functional inputs
   The shift constraints gave each functional input a zero input delay against its
   phase's reference and bounded it with set_max_delay -ignore_clock_latency. The
   reference put the phase's latency into the input delay (7.03 ns to partition 3's
   clock pin at SS), where -ignore_clock_latency does not remove it, so the 4 ns bound
   counted from the scan clock's edge. Flat timing read the same path at -3.78 ns with
   the mean register arrival as reference and still -3.10 ns with the bare phase, since
   the generated clock's source latency enters the input delay too. The inputs' delay
   is now declared to include the latency (-source_latency_included
   -network_latency_included), and flat shift timing at SS passes at +407.8 ps.

Shift hold at partition 1's scan inputs
   Where the partitions are timing models, the shift constraints time the scan ports of
   partitions 1 to 3 from the partition's clock pin, which leads the partition's
   registers by its own latency. Flat timing, which sees the registers, reads every
   shift hold path at +24.2 ps or better at SS. Listed.

Clock slew at TT
   The leaf clkbuf_leaf_37_top_clk_regs (BUFx12) drives 30 registers over about 21 x
   20 um. Route-4 read 57.3 ps at the worst clock pin. The post-route stage routes every
   net again, clock nets included, after taking their non-default rule off, which may
   have cost the leaves their wider spacing. Not confirmed, and listed.

Signoff-11, the second whole run (``-j 12``, commit a7558c3, constraints changed only),
passed slack's setup in both modes (worst +61.9 ps), electrical and levels, and ended
SIGNOFF FAIL, 26 passed:

::

   fail read/shift: constraints/fqa_top_shift.sdc:111 ...: -source_latency_included and -network_latency_included are not supported

The functional inputs are now launched by a virtual clock without latency
(scan_inputs), which says the same thing in options that sign-off reads. With it,
flat shift timing at SS passes (setup +407.8 ps, hold +24.2 ps) and ``signoff run
--only sdc,slack,constrained,exceptions`` gave the slack results below. The early run
on the top's netlist passes sdc (22 of 22), constrained and exceptions with it. No whole
run has been made on it yet.

::

   OPEN  slack        33 of 36 items passed, 137 s
           fail hold/shift/SS: -0.093396 ns (at least 0), scan_in[9] to u_pair1/scan_in[1]; 9 of 9839 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10
     - signoff-11
   * - setup, worst of both modes (ps)
     - -3,254.1 (shift, constraints)
     - +61.9
   * - shift hold at SS (ps)
     - -93.4
     - -93.4
   * - slew over 0.32 ns
     - none (worst 0.297 ns)
     - none
   * - clock slew at TT (ps)
     - 72.0 at 11 pins
     - 72.0 at 11 pins
   * - top IR at 1x, func (VDD / VSS)
     - 0.78% / 0.77%
     - 0.78% / 0.77%
   * - checks passed
     - 25
     - 26

Project checks
==============

.. list-table::
   :header-rows: 1

   * - check
     - result on route-9 of the top
   * - make check-pins
     - PASS, every group on its edge and lane, 1,123 pins
   * - make check-routed
     - PASS; top SLVT 8.7% of 31,100 cells, hold buffers 4.8% of 4,216.2 um2,
       channels 8.64 um, 42 chains of 454 to 456 flops (0.4% off the mean)
   * - make scan-chain-table
     - 42 chains of 454 to 456 flops, 19,083 scan flops
   * - make scan-shift
     - 42 chains PASS, zero delay, random functional inputs
   * - make scan-shift-timed
     - the partition's 8 chains PASS at SS and FF with the routed delays; a flop
       clocked a quarter period late fails chain 0
   * - make flat-timing, func
     - SS: setup +11.0 ps, hold +24.2 ps. FF: hold -8.4 ps at desc_data into
       partition 0's input registers, where flat timing's reference is 16.0 ps earlier
       than the top's own registers' mean (listed)

make ir-routed gives the block 2.03% (VDD) and 1.96% (VSS) at 1.25 times the func
load, levels added, against 3%. make phase-arrivals passes at SS, TT and FF (reset tap
2.70 ns at TT, tap step 0.32 ns), and fails as it must with tap 0 as the reset tap.
Flat timing of shift passes at SS (setup +407.8 ps, hold +24.2 ps, all 19,083 SI pins
timed) and FF (hold +6.2 ps). Not finished on this layout: the boundary comparison
(both views ran and passed their own checks, the comparison had not printed when this
record was written) and the timed scan shift of the whole block.
