====================================
Rebuild and the top's route-11
====================================

Both levels were built again from commit ada7a86 on a new machine with an empty build
folder, the partition with ``make LEVEL=fqa_lane_pair final gds views`` and the top
with ``make LEVEL=fqa_top final``, each on 8 threads. The top's route-11 is the first
top built to the end on the partition's table views, with the clk root's line of clock
buffers (route-10 was stopped at the tree stage).

Partition
=========

The partition took 58 minutes from synthesis to its views, and every figure equals
route-9's:

::

   figure eco_setup_ps 9.5
   figure eco_hold_ps 9.4
   figure final_wns_ps 9.5

Sign-off (signoff-14, ``signoff run signoff/fqa_lane_pair.toml --record -j 6``)
ends SIGNOFF PASS with 28 checks passed, and its 13 recorded figures equal signoff-9's
(setup +9.5 ps at SS, hold +6.7 ps at FF, 3,399.7 um2 of cells on 11,652 um2):

::

   SIGNOFF PASS fqa_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Tree stage run time
===================

The top's tree stage took 2,016 s. A stack sample during its balancing found the time
in the timer's required times and common-path pessimism removal, called from the
stage's own clock arrival query:

::

   sta::CheckCrpr::findCrpr <- PathEndClkConstrained::requiredTime <- Search::seedRequired
   <- Search::wnsTnsPreamble <- Tcl_EvalEx

The query asked for the worst slack only to bring the arrivals up to date, and with
test_mode free every register's clock pin carries clk or aclk and the scan phases
through the delay line's taps. It now updates the arrivals alone (``sta::find_timing_cmd
0``). Run again on route-11's chain database in a scratch folder, the stage wrote a
database identical to route-11's (same MD5) in 1,052 s. The partition's tree stage
also wrote an identical database. The change was committed after route-11 had passed
the tree stage, so route-11 itself ran with the old query.

Route-11
========

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (s)
   * - tree, slow corner
     - func arrivals 478.1 to 492.2 ps at SS, phase 0 at the muxes 244.1 to 253.2 ps;
       setup +2.8 ps (estimate), hold +10.1 ps at SS
     - 2,016
   * - tree, fast corner
     - hold -33.0 ps before, +9.7 ps after repair
     - 793
   * - global route
     - setup -849.2 ps before repair (100 slew violations), +5.1 ps after; hold at SS
       +11.8 ps; at FF -10.6 ps before, -5.3 ps after (118 buffers)
     - 417
   * - detailed route
     - 0 violations
     - 1,213
   * - post-route stage
     - before: setup +1.1 ps, hold -28.1 ps, 10 slew violations; after: setup +17.2 ps,
       hold +4.7 ps, no slew violation (102 buffers and 8 resized cells for slew, 151
       hold buffers, 32,841 nets routed again, 0 violations)
     - 1,477
   * - fix stage
     - shift hold at SS -26.6 ps before, +42.6 ps after (16 scan inputs calibrated);
       clock slew at TT 62.8 ps before, 52.1 ps after (3 leaves split); setup +7.4 ps
       at SS and hold +0.3 ps at FF on the repair constraints; 345 cells added, 0
       violations
     - 1,375

The tree stage balanced every group within 14 ps, and its estimate put setup at
+2.8 ps on the descriptor valid inputs, which the clk root's line now serves: route-10
had missed them by 23.8 ps at global route, and route-11 met them there by 5.1 ps.
The setup miss of 849.2 ps before repair at global route came from 100 nets over the
slew limit, most of them the long nets to partition inputs, which now carry the
views' 100 ps limit. The fast hold repair at global route left -5.3 ps after
legalization, which the post-route stage repaired.

The final stage's own timing read -7.9 ps at SS (func constraints, one corner, the
flow's extraction), where sign-off reads +12.2 ps on the same database. The worst path
of the final stage was not read and the difference was not traced in this run.

Sign-off of route-11
====================

Sign-off's slack and electrical checks first ran alone on the final database
(``--only slack,electrical``). Both passed, and failed only on their pending rows,
which were removed. The whole run (signoff-15, ``signoff run signoff/fqa_top.toml
--record -j 10``, 1,447 s) then ended SIGNOFF PASS:

::

   figures: ... cell_area_um2=4328.1 ... power_mw=135.68 period_ns=1.176
            setup_slack_ns=0.01218 hold_slack_ns=0.007958 ...
   SIGNOFF PASS fqa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the partition's signoff-14, both levels were signed off on this commit's build.

Flat timing
===========

``make flat-timing`` on route-11:

::

   PASS flat func slow: setup 11.1 ps, hold 25.2 ps
   FAIL flat func fast: hold -6.8 ps
   PASS flat shift slow: setup 400.5 ps, hold 25.2 ps
   PASS flat shift fast: setup 650.7 ps, hold 8.0 ps

The three misses (-6.8, -6.8 and -2.5 ps) run from the top's own scan inputs
(scan_in[33], [34] and [37]) to SI pins of the top's registers, in func mode at FF.
Flat timing references these inputs to the block's mean register arrival, which the
partitions' registers bring earlier than the top's own (the launch reference was a
partition 3 register at 282.5 ps, the capture register at 341.1 ps). The fix stage
already makes the hold of the descriptor and drain inputs 20 ps stricter for this
reason, and left the top's scan inputs out. It now gives them the same offset
(commit d66ec6a), and the fix stage was run again on the same post-route database:

.. list-table::
   :header-rows: 1

   * - figure
     - route-11, first fix stage
     - route-11, fix stage again
   * - cells added by the fix stage
     - 345
     - 361
   * - fix stage shift hold at SS after routing (ps)
     - +42.6
     - +45.8
   * - sign-off setup at SS / hold at FF (ps)
     - +12.2 / +8.0 (signoff-15)
     - +9.6 / +7.9 (signoff-16)
   * - flat func hold at FF (ps)
     - -6.8
     - +1.8
   * - flat func setup at SS (ps)
     - +11.1
     - +11.1
   * - cell area (um2)
     - 4,328.1
     - 4,329.2

The whole sign-off run on it (signoff-16, ``-j 10``, on commit d66ec6a) ends SIGNOFF
PASS with 29 checks passed. Its worst setup path is drain_valid to
u_round_master.report_select[43] (+9.6 ps at SS), and its worst hold path an SI pin in
the counters (+7.9 ps at FF, in both modes):

::

   setup/func/SS pass 0.009614 ns, drain_valid to u_round_master.report_select[43]$_SDFF_PN0_/D
   hold/func/FF pass 0.007928 ns, u_counters.gen_lane[6].u_lane.pending[62][2]$_DFF_P_/QN
                                  to u_counters.gen_lane[6].u_lane.pending[30][2]$_DFF_P_/SI
   setup/shift/SS pass 0.40958 ns, axi_rst_n to u_clock_control.u_arst_sync.meta$_DFF_P_/D
   SIGNOFF PASS fqa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on it:

::

   PASS flat func slow: setup 11.1 ps, hold 25.0 ps
   PASS flat func fast: setup 277.8 ps, hold 1.8 ps
   PASS flat shift slow: setup 399.7 ps, hold 25.0 ps
   PASS flat shift fast: setup 650.8 ps, hold 7.9 ps

Flat func hold at FF passes with 1.8 ps, the thinnest margin of the block.

Project checks
==============

On the partition's rebuild and route-11 after the second fix stage:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make check-routed
     - pass; top SLVT 8.6% of 32,007 cells, hold buffers 5.4% of 4,329.2 um2, channels
       8.64 um, 42 chains of 454 to 456 flops (0.4% off the mean); partition as route-9
   * - make flat-timing
     - pass, as above, and every bad case fails
   * - make check-pins
     - pass, and the south descriptor pin case fails
   * - make scan-chain-table
     - pass; the page is generated again from route-11's chain table
   * - scan shift without delays
     - pass on the partition's 8 chains and the block's 42; a chain with one scan input
       tied low fails (chain 3, 29 wrong bits)
   * - scan shift with delays, partition, SS and FF
     - pass (8 chains, simulated latencies equal OpenSTA's within 0.1 ps)
   * - scan shift with delays, block
     - not run on route-11 (about 80 minutes a corner)
   * - make ir-routed
     - pass; the block at 1.25 times the heavier load, levels added, 2.030% (VDD) and
       1.965% (VSS) against 3%; top func 1.314% / 1.313% at 1x fed from the bumps
   * - make boundary-timing
     - fail: 6 input pins of u_pair3 at SS read hold up to 5.4 ps better through the
       view than flat (bcast_value[6]: hold slack 616.2 against 610.8 ps), against 5 ps
       allowed; every other gap within 5 ps, no pin over the slew limit
   * - make phase-arrivals
     - pass at SS, TT and FF; the reset tap staggers p1 by 2.68 ns at TT, and tap 0 as
       the reset tap fails (1.723 ns); the specification's stagger table now gives
       route-11's figures
   * - make scan-shift-timed (block)
     - not run

The boundary miss is 0.4 ps over the comparison's allowance on pins where both
readings pass hold by more than 570 ps (bcast_value[1], [6], [8], [11], [12] and
[13]). Its cause was not traced, and it stays listed.

The top's views (``make views``, three corners side by side) report the early derate
that each needs: 0.914 at SS, 0.917 at TT and 0.918 at FF, all above the 0.90 that the
top's constraints use for a partition.
