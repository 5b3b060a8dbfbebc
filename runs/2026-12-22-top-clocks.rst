=======================================
Top clocks, port buffers and shift ports
=======================================

The top's route-1 and its sign-off left five faults that need a new layout: outputs
without port buffers, a slow phase wire, aclk registers clocked late in shift, shift
hold at the ports of partitions 1 to 3, and 8.5% of the cell area in hold buffers.
This record gives their causes, the changes to the scripts, and the results of
route-2 and its sign-off.

Causes
======

Port buffers
   The chain stage buffers every output (466 buffers in ``chains.odb``). The hold
   session at FF after the clock tree took every one of them out again (0 in
   ``cts.odb``), so 304 decision outputs met partition pins directly.

aclk in shift
   Route-1 balanced the func arrivals behind the muxes alone. clk reaches its mux
   after about 170 ps of port wire and buffers, aclk after 34 ps, and the aclk tree is
   short, so aclk took 385 ps of delay behind its mux. In shift both muxes take p0 at
   about the same time, and the delay then stands between the two groups of
   registers. Flat timing at SS, on route-1:

   ::

      u_clock_control.u_clk_mux.u_cell/Y    (scan_clk_p0 ^) r 94.66:109.28
      u_clock_control.u_aclk_mux.u_cell/Y   (scan_clk_p0 ^) r 86.34:99.94
      u_regfile.read_decode$_SDFF_PP0_/CLK  (scan_clk_p0 ^) r 480.54:549.17
      _47618_/CLK                           (scan_clk_p0 ^) r 319.65:372.08

   The AXI inputs, referenced to the mean of p0, missed hold at the aclk registers by
   up to 109 ps (flat timing, shift, SS).

Phase wire
   p0 reached the clk and partition-0 muxes over one unbuffered net, 0.49 ns of slew.
   repair_clock_nets does not buffer the held phase nets.

Shift ports of partitions 1 to 3
   The top holds no register on p1 to p3, so the mean-arrival reference of those
   phases found no sink and fell back to the ideal clock (-581 ps at SS).

Scan inputs in func mode
   In flat timing, scan_in[28] missed its 530 ps func budget by 100.5 ps across the die
   into partition 3. With scan_en at 0 no flop takes SI.

Changes
=======

.. list-table::
   :header-rows: 1

   * - fault
     - change
   * - port buffers
     - the chain stage sets dont_touch on every output port's buffer
   * - aclk in shift
     - three balance steps: behind the muxes (mux to registers, both modes), ahead of
       A1 (func arrival) and ahead of B1 on p0 (scan_clk arrival)
   * - phase wire
     - a line of clock buffers from each capture gate to each mux, one every 80 um
   * - shift ports of partitions 1 to 3
     - the reference is the partition's clock pin where the partitions are models;
       flat timing keeps the registers' mean
   * - scan inputs in func mode
     - setup from scan_in is a false path; flat timing checks that all 42 paths end
       on SI pins with SE at 0 and fails when scan_en is set to 1
   * - hold buffers
     - hold margin of the clock tree and global route stages 18 to 10 ps
   * - clock slew 60.2 ps
     - leaf clusters of 30 registers in place of 40

A virtual clock per phase, with the partition pin's arrival plus the partition's own
latency, was tried on route-1 first. With the tap select free the capture clock spans
every tap and the virtual launch has no common path with it, so hold read -2.82 ns at
SS. The clock pin as reference shares the delay line with the capture clock and read
-184 ps at SS, the partition's own latency less the top's input buffers.

The top's shift power report crashed OpenSTA in ``Power::findActivity`` with the
global activity set. With the activity set on the inputs and on every register output,
and the scan clock alone in place of the shift constraints' generated clocks, it runs.

Route-2
=======

``make gds views LEVEL=fqa_top`` with 8 threads on commit c3152d4, from synthesis,
since the func SDC changed. Flow figures are the flow's own OpenSTA reports.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - route-1
     - route-2
   * - func arrival, clk / aclk / partitions (ps)
     - 432.9 / 429.9 / 430.1 to 442.1
     - 457.8 / 446.9 / 447.4 to 464.8
   * - scan_clk at the p0 muxes, clk / aclk / partition 0 (ps)
     - 94.7 / 86.3 / not balanced
     - 425.5 / 438.6 / 435.2
   * - aclk delay behind its mux (ps)
     - 385
     - 279 (all groups 271.5 to 281.4)
   * - hold at FF after the tree, before repair
     - -25.6
     - -31.5 (2,143 endpoints)
   * - hold buffers after the tree
     - 4,036
     - 2,237
   * - setup after global route and repair
     - -35.8
     - -51.0 (scan_out[25] from partition 3 in func)
   * - setup and hold after the post-route stage
     - +2.6 / +10.1
     - +16.6 / +9.2 at FF
   * - hold-buffer share of the top's cell area
     - 8.5%
     - 4.9%
   * - cell area, own cells (um2)
     - 4,341.2
     - 4,218.6

The hold repair after the tree ran 50 minutes on one core, most of it in the timer's
common-path pessimism removal, which the delay line's eight taps multiply.

Sign-off of route-2 (signoff-3)
===============================

``signoff run signoff/fqa_top.toml --record`` with 8 jobs: SIGNOFF FAIL, 22 passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-1)
     - signoff-3 (route-2)
   * - setup at SS, func
     - +8.1 ps
     - +10.3 ps
   * - hold at FF, func
     - +9.3 ps
     - +6.6 ps
   * - hold at SS, shift
     - -581 ps
     - -188 ps (partitions 1 to 3, clock-pin reference)
   * - clock skew / port skew
     - 190 / 160 ps
     - 64 / 35 ps
   * - clock slew
     - 60.2 ps
     - 45.5 ps
   * - slew over 0.32 ns at SS
     - 8 pins
     - 14 pins

New failures, each with its fix in the next run's scripts (commit b08a8a3):

- grid and ir: 932 supply pins of the 466 held output buffers were on no net, because
  global_connect passes over dont_touch cells. The chain stage now joins the supplies
  first.
- crossings: with setup from scan_in false in func mode, sign-off takes scan_in as
  asynchronous. A static crossing entry with its reason makes the check pass on the
  same layout (``signoff run --only crossings``).
- clocks failed only on the pending row that the fixed slew made stale; the row is
  gone.
- electrical: place1024/A at 0.517 ns and tap_queue D pins up to 0.443 ns after
  routing, and the p0 phase lines' first buffers at 0.335 ns behind the capture gate.
  The post-route stage of the top now repairs slew on extracted wires, and each line's
  first buffer sits beside its gate.

Project checks on route-2
=========================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make check-routed
     - PASS at both levels; top SLVT 8.7%, hold buffers 4.9%, chains 0.4% off
   * - make scan-shift
     - PASS, 8 and 42 chains; a tied scan input fails
   * - make flat-timing
     - FAIL: func setup -6.0 ps at SS, func hold -7.8 ps at SS and -13.6 ps at FF,
       shift hold +31.5 ps at SS and -2.3 ps at FF; both bad SDCs fail
   * - make ir-routed
     - FAIL: combined 3.12% and 3.35% against 3%; the top's shift figure (0.13% and
       0.16%) now runs

Flat timing read partition 0's decisions into the top's event channel 14 to 23 ps worse
at FF than the flow did with the partition's fast view, so the top's post-route hold
margin goes from 12 to 25 ps. A shift SDC whose references were measured before its
case analysis lost every path from the AXI inputs and read +33.9 ps where the same
layout misses by 109 ps. The references are now measured after case analysis, derates
and loads.

Route-3
=======

Route-3 (commit b08a8a3) ran from the floorplan, since the top's settings changed, and
was stopped in its post-route stage when the session ended. How far it got:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - clock tree
     - func arrivals 446.8 to 464.1 ps at SS; setup +2.4 ps; 2,228 hold buffers at FF
   * - global route and repair
     - setup -140.8 ps (TNS -205.9), scan_out[29] from partition 3 in func; hold +2.4
       ps at FF; no overflow
   * - detailed route
     - 0 router violations
   * - post-route stage, before repair
     - setup -161.9 ps, hold -11.0 ps, 8 slew violations (extracted)
   * - post-route stage, hold repair
     - 4,644 endpoints under the 25 ps margin; stopped in the first pass

The partitions' scan outputs in func mode bind setup at every run of the top: they
cross the die to the west edge against the 470 ps output budget. The post-route stage
of route-1 and route-2 repaired them. The 25 ps hold margin of the post-route stage
puts 4,644 endpoints into repair, against 2,143 at the tree's 10 ps, and may cost more
hold buffers than the 14 to 23 ps that flat timing asks for.
