===========================================
Views over the clock edge, and make signoff
===========================================

The boundary comparison on route-11 found partition 3's bcast_value inputs reading
hold at SS up to 5.4 ps better through the partition's view than flat, against the
5 ps that the comparison allows. This record gives the cause, the fix in the views,
and the first ``make signoff`` run from a clean checkout with an empty build folder.

Boundary gap: cause
===================

The path into partition 3's bcast_value[6], as OpenSTA reports it at SS on route-11
(``report_checks -path_delay min``, hold), through the view and flat:

::

   view:  data at u_pair3/bcast_value[6] 1025.02, clock at u_pair3/clk 258.55,
          library hold time 140.26 (input slew 23.63 ps)            slack 616.21
   flat:  data at u_pair3/hold5421/A     1023.38, 147.45 more to the flop's D,
          clock at u_pair3/clk 258.72, 282.05 more to the flop's CLK,
          library hold time 9.25                                     slack 610.81

The 5.4 ps is two parts. 1.6 ps is the data edge: the top's last driver sees the
view's pin capacitance as one lump and arrives 1.6 ps later than with the partition's
wire. 3.7 ps is the check itself: the view's input checks were measured in a session
of the partition alone, where the clock's edge at the clk pin is ideal (0 ps), while
the top drives the pin with a 12.4 ps edge at SS, which delays the partition's clock
tree and with it the capture. The same check in the views' session, with the data edge
at 0 ps:

.. list-table:: bcast_value[6] fall hold check at SS in the partition's views session (ps)
   :header-rows: 1

   * - edge at clk
     - 0 ps
     - 12.4 ps
     - 25 ps
   * - hold check
     - 147.94
     - 151.67
     - 155.72

The inputs' setup reads the other way (the view 1.8 to 2.0 ps worse than flat at SS),
as a later capture helps setup.

Fix
===

``flow/views.tcl`` now tables every input check over the clock's edge at clk (0, 20
and 40 ps) as well as the input slew (0, 50 and 100 ps), and gives clk a 40 ps
max_transition, so that the top interpolates the check at the edges that it drives.
The clock latency and the early derate that the views report are measured with the
ideal edge as before.

Written from route-9's partition database into a scratch folder, at SS and FF, and
read with route-11's top netlist against route-11's flat figures
(``scripts/boundary_timing.tcl`` and ``scripts/boundary_compare.py``):

.. list-table:: Worst gap, view less flat, for each partition's inputs on route-11 (ps)
   :header-rows: 1

   * - corner
     - check
     - u_pair0 before / after
     - u_pair1 before / after
     - u_pair2 before / after
     - u_pair3 before / after
   * - SS
     - hold
     - +4.3 / +0.6
     - +4.5 / +0.8
     - +4.8 / +1.0
     - +5.4 / +1.6
   * - SS
     - setup
     - -1.9 / +1.4
     - -1.8 / +1.5
     - -2.0 / +1.4
     - -2.0 / +1.4
   * - FF
     - hold
     - +1.6 / -0.1
     - +2.2 / +0.4
     - +1.7 / +0.0
     - +1.7 / -0.1
   * - FF
     - setup
     - +0.4 / +2.0
     - +0.1 / +1.7
     - -0.1 / +1.5
     - +0.2 / +1.8

With the new views the comparison passes on route-11 (no pin over 5 ps). The outputs
do not change: their arcs were already tables over the clock's edge. The remaining
1.6 ps on hold at SS is the lumped pin capacitance. The top's stages depend on the
partition's views, so the fix rebuilds the top.

make signoff
============

``make signoff`` ran its steps one after another, which came to about 8 hours. It now
runs them side by side where their inputs allow, at most four at a time: the
partition's sign-off and timed scan shift while the top is built, and the top's two
timed scan shift corners beside its sign-off run and the other checks. Each step writes its own log in build/signoff_steps.

The run
=======

``make signoff`` ran in a clean clone of commit 8e5e7d9 with no build folder, on 8
threads a stage and at most four steps at a time, from 04:12 to 08:27 UTC (4 hours
15 minutes), and its last line reads ``signoff: 14 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
     - verdict
   * - partition, synthesis to GDS and views
     - 04:12
     - 56
     - done
   * - top, synthesis to GDS
     - 05:08
     - 124
     - done
   * - signoff-pair (signoff-17)
     - 05:08
     - 10
     - SIGNOFF PASS, 28 passed
   * - scan-shift-timed-pair
     - 05:08
     - 16
     - pass at SS and FF; the late clock fails as it must
   * - signoff-top (signoff-18)
     - 07:12
     - 24
     - SIGNOFF PASS, 29 passed
   * - scan-shift-timed-top-ss, scan-shift-timed-top-ff
     - 07:12
     - 38 each
     - pass: 42 chains, 64 bits each, functional inputs random
   * - views-top
     - 07:12
     - 73
     - done at SS, TT and FF, the typical corner first and then the other two side by side
   * - scan-shift
     - 07:37
     - 4
     - pass: 8 and 42 chains; a broken chain fails as it must
   * - flat-timing
     - 07:42
     - 18
     - pass in func and shift at SS and FF; the five bad cases fail as they must
   * - check-routed
     - 08:00
     - 0
     - pass at both levels; the bad case fails as it must
   * - boundary-timing
     - 07:51
     - 17
     - pass: no view more than 5 ps better than flat; the 10 ps case fails as it must
   * - phase-arrivals
     - 07:51
     - 17
     - pass at SS, TT and FF; tap 0 as the reset tap fails as it must
   * - ir-routed
     - 08:08
     - 7
     - pass: the block at 2.030% (VDD) and 2.002% (VSS) against 3%
   * - scan-chain-table
     - 08:08
     - 0
     - pass; the wrong-length table fails as it must
   * - check-pins
     - 08:26
     - 0
     - pass: 1,123 pins on their edges and lanes; the south descriptor fails as it must

The partition's stages gave route-9's figures up to global routing. Their databases
differ only in the order in which the tree stage lists the supply nets' connections
(the DEFs written from the tree, global route and route databases differ in those
lines alone). Detailed routing then took another course (2,534 violations at 30% of
its first pass against route-9's 2,579), and the post-route stage ended at setup
+6.9 ps and hold +8.7 ps against route-9's +9.5 and +9.4 ps. The cause of the order
change was not traced, and the same inputs at the same thread count do not
therefore give the same partition in every run.

Results
=======

Sign-off's last lines in the run:

::

   SIGNOFF PASS fqa_lane_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in the clone's folder. The release runs below
were made from the project's own folder, where it passes.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 / route-11 (signoff-14, signoff-16)
     - route-12 (signoff-17, signoff-18)
   * - partition setup at SS, hold at FF (ps)
     - +9.5 / +6.7
     - +6.9 / +5.6
   * - top setup at SS, hold at FF, both modes (ps)
     - +9.6 / +7.9
     - +9.1 / +8.8
   * - top shift setup at SS (ps)
     - +409.6
     - +407.0
   * - flat func setup at SS, func hold at FF, shift hold at FF (ps)
     - +11.1 / +1.8 / +7.9
     - +8.4 / +6.1 / +8.8
   * - cells placed, partition / top
     - 22,410 / 32,007
     - 22,382 / 31,838
   * - cell area, partition / top (um2)
     - 3,399.7 / 4,329.2
     - 3,397.7 / 4,315.1
   * - SLVT share, partition / top
     - 10.6% / 8.6%
     - 10.6% / 8.7%
   * - hold buffers, partition / top
     - 4.8% / 5.4%
     - 4.8% / 5.1%
   * - mutants caught, partition / top
     - 28 of 30 / 29 of 30
     - 28 of 30 / 29 of 30
   * - IR at 1x in func, partition / top, VDD (make ir-routed)
     - 0.310% / 1.314%
     - 0.310% / 1.314%
   * - the block at 1.25 times the heavier load, VDD / VSS
     - 2.030% / 1.965%
     - 2.030% / 2.002%

The boundary comparison on route-12 (make boundary-timing) passes: the worst input
gap is +1.6 ps (hold at SS, partition 3's bcast_kind), and the worst of all is +4.9 ps
(output setup at SS, partition 3's dec_data[45]), both within 5 ps.

The phase arrivals pass at SS, TT and FF. The reset tap (3) staggers p1 by 2.684 ns at
TT, within one tap step (0.311 ns) of 2.5 ns, and tap 0 as the reset tap fails as it
must (1.709 ns). The specification's stagger table gives route-12's figures.

The mutants that survive this draw, with no test that catches them:

- partition 4: the write clock of lane 0's queue-state SRAM inverted
  (rtl/fqa_ram_64x64.sv line 12);
- partition 30: lane 1's way_write_mask[1] stuck at 1 (rtl/fqa_lane.sv line 583);
- top 1: the term '!rst && displace' of lane 3's pending_set in the decision counters
  inverted (rtl/fqa_counter_lane.sv line 123).

Each needs a better test; none was written in this run.

Release 1.0
===========

Release 1.0 is commit 8e5e7d9 with the databases of this run. After the run, with the
project's own folder's build link pointed at the clean clone's build folder and no
sign-off input changed from 8e5e7d9 (the later commits change documents only),
``signoff run --release -j 4 --out build/signoff_release/NAME signoff/NAME.toml`` ran
for each level:

::

   SIGNOFF PASS fqa_lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fqa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are signoff-19 (partition) and signoff-20 (top). The lock check passes in both.
The record check compared with runs/signoff.csv, which then held signoff-14's and
signoff-16's figures; route-12's lie within its 2%. A release run cannot record, so
two whole runs with ``--record`` followed on the same databases (signoff-21, partition,
SIGNOFF PASS with 28 passed; signoff-22, top, SIGNOFF PASS with 29 passed), and
runs/signoff.csv now holds route-12's figures.

Hand-off views
--------------

``make signoff`` wrote every level's views to build/LEVEL/views: GDS, LEF, Liberty at
SS, TT and FF (each in a session of its own), netlist, SPEF, the func and shift SDC
and the scan DEF, and the block's chain definitions (fqa_top_scan_chains.tsv). The top's
views report the early derate that each needs: 0.916 at SS, 0.918 at TT and 0.920 at FF, all above 0.90, so the
early derate of 0.90 that the integration notes give for a level's model covers the
top's model as well.
