====
Runs
====

The RTL is frozen from commit 23f2f41 (ten top chains). Every run from route-2 to
route-19x uses the frozen RTL. Every run from route-20 to route-24a uses the RTL of
commit c102c79, whose AXI domain's reset is asserted with axi_rst_n, and every run from
route-25 on that of commit 506417c, whose test control gate opens only for a reset or a
TEST_CONTROL write. The partition's RTL is the same in all three.

Each row is one run of the flow on the level named, with the figures that its
reports gave. Slack is at SS with 5% OCV and 35 ps of setup uncertainty. A dash means
that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-1
     - fqa_lane_pair
     - detailed placement, ideal clocks
     - +74.0
     - 0
     - not run
     - not routed
     - not run
     - 2,798 (trial netlist)
     - `trial synthesis and placement <2026-12-21-trial.rst>`__
   * - trial-1
     - fqa_top
     - detailed placement, ideal clocks
     - +171.8
     - 0
     - not run
     - not routed
     - not run
     - 3,425 (trial netlist, own logic)
     - `trial synthesis and placement <2026-12-21-trial.rst>`__
   * - route-1
     - fqa_lane_pair
     - detailed route, fill, GDS
     - +15.5
     - 0
     - +3.7 at FF, +15.9 at SS (final views)
     - 0
     - 0 (router)
     - not recorded
     - `partition routed to GDS <2026-12-21-partition-route.rst>`__
   * - signoff-1
     - fqa_lane_pair
     - whole sign-off run on route-1
     - +15.6
     - 0
     - +3.2 at FF
     - 0
     - 0
     - 3,301.9
     - `partition sign-off <2026-12-21-partition-signoff.rst>`__
   * - route-2
     - fqa_lane_pair
     - detailed route, post-route ECO, fill, GDS, views
     - +7.4
     - 0
     - +8.7 (both corners loaded), +8.2 at FF (fast view)
     - 0
     - 0 (router)
     - 3,363.5
     - `partition rebuilt with post-route ECO <2026-12-21-partition-eco.rst>`__
   * - signoff-2
     - fqa_lane_pair
     - whole sign-off run on route-2, SIGNOFF OPEN (ir pending)
     - +7.7
     - 0
     - +8.7 at FF
     - 0
     - 0
     - 3,363.5
     - `partition sign-off <2026-12-21-partition-signoff.rst>`__
   * - route-1
     - fqa_top
     - detailed route, post-route ECO, fill, GDS, views
     - +2.6
     - 0
     - +10.1 (both corners loaded)
     - 0
     - 0 (router)
     - 4,341.2 (own cells)
     - `top routed to GDS <2026-12-21-top-route.rst>`__
   * - signoff-1
     - fqa_top
     - whole sign-off run on route-1, SIGNOFF FAIL
     - see record
     - see record
     - shift hold -581 ps at SS (descriptor ports)
     - 0
     - 0
     - 4,341.2 (own cells)
     - `top sign-off <2026-12-21-top-signoff.rst>`__
   * - route-2
     - fqa_top
     - detailed route, post-route ECO, fill, GDS, views
     - +16.6
     - 0
     - +9.2 at FF (both corners loaded)
     - 0
     - 0 (router)
     - 4,218.6 (own cells)
     - `top clocks, port buffers and shift ports <2026-12-22-top-clocks.rst>`__
   * - signoff-3
     - fqa_top
     - whole sign-off run on route-2, SIGNOFF FAIL
     - +10.3
     - 0
     - shift hold -188 ps at SS (descriptor ports of partitions 1 to 3)
     - 0
     - 0
     - 4,218.6 (own cells)
     - `top clocks, port buffers and shift ports <2026-12-22-top-clocks.rst>`__
   * - route-3
     - fqa_top
     - stopped in the post-route hold repair; the partition's views were wrong
     - -161.9 (extracted, before repair)
     - not recorded
     - -11.0 (extracted, before repair)
     - 0
     - 0 (router)
     - not recorded
     - `top clocks, port buffers and shift ports <2026-12-22-top-clocks.rst>`__
   * - route-4
     - fqa_top
     - detailed route, post-route ECO, fill, GDS, views
     - +18.5
     - 0
     - +8.7 at FF
     - 0
     - 0 (router)
     - 4,202.3 (own cells)
     - `partition timing views and the top's hold <2026-12-22-partition-views.rst>`__
   * - signoff-4
     - fqa_top
     - whole sign-off run on route-4, SIGNOFF FAIL (stale grid and ir rows)
     - +19.7
     - 0
     - shift hold -188 ps at SS (descriptor ports of partitions 1 to 3)
     - 0
     - 0
     - 4,202.3 (own cells)
     - `partition timing views and the top's hold <2026-12-22-partition-views.rst>`__
   * - route-5
     - fqa_lane_pair
     - detailed route, post-route ECO without setup margin, fill, GDS, views
     - -1.2
     - -1.2
     - +9.2 at FF
     - 0
     - 0 (router)
     - not recorded
     - `rebuild, partition setup and the IR load <2026-12-22-rebuild-and-ir.rst>`__
   * - route-5
     - fqa_lane_pair
     - post-route ECO again with 10 ps of setup margin, fill, GDS, views
     - +7.2
     - 0
     - +8.9 at FF
     - 0
     - 0 (router)
     - 3,364.1
     - `rebuild, partition setup and the IR load <2026-12-22-rebuild-and-ir.rst>`__
   * - signoff-5
     - fqa_lane_pair
     - whole sign-off run on route-5, SIGNOFF OPEN (ir 0.703% / 0.774%)
     - +7.2
     - 0
     - +8.9 at FF
     - 0
     - 0
     - 3,364.1
     - `rebuild, partition setup and the IR load <2026-12-22-rebuild-and-ir.rst>`__
   * - route-5
     - fqa_top
     - stopped in the fast-corner hold repair after the tree; the partition's grid changed
     - +1.9 (placement parasitics)
     - 0
     - -30.7 at FF before repair
     - not routed
     - not routed
     - not recorded
     - `rebuild, partition setup and the IR load <2026-12-22-rebuild-and-ir.rst>`__
   * - route-6
     - fqa_lane_pair
     - centred grid; detailed route, post-route ECO (hold alone), fill, GDS, views
     - -5.5
     - -6.9
     - +9.2 at FF
     - 0
     - 0 (router)
     - not recorded
     - `rebuild, partition setup and the IR load <2026-12-22-rebuild-and-ir.rst>`__
   * - route-6
     - fqa_lane_pair
     - post-route ECO again with setup repaired to its margin, fill, GDS, views; sign-off slack alone
     - +10.2
     - 0
     - +7.7 at FF
     - 0
     - 0 (router)
     - not recorded
     - `rebuild, partition setup and the IR load <2026-12-22-rebuild-and-ir.rst>`__
   * - route-7
     - fqa_lane_pair
     - resized to 116.64 um; detailed route, post-route ECO, fill, GDS, views
     - +13.5
     - 0
     - +9.5 at FF
     - 0
     - 0 (router)
     - 3,402.9
     - `partition resize and grid <2026-12-22-partition-resize.rst>`__
   * - signoff-7
     - fqa_lane_pair
     - whole sign-off run on route-7, SIGNOFF FAIL (ir 0.941% / 0.815%)
     - +13.6
     - 0
     - +9.1 at FF
     - 0
     - 0
     - 3,402.9
     - `partition resize and grid <2026-12-22-partition-resize.rst>`__
   * - route-8
     - fqa_lane_pair
     - M5 pitch cut to fit between the outer columns; to GDS and views
     - +9.1
     - 0
     - +7.4 at FF
     - 0
     - 0 (router)
     - 3,403.9
     - `partition resize and grid <2026-12-22-partition-resize.rst>`__
   * - signoff-8
     - fqa_lane_pair
     - whole sign-off run on route-8 in a second checkout, SIGNOFF FAIL (ir VSS 0.853%)
     - +9.1
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 3,403.9
     - `partition resize and grid <2026-12-22-partition-resize.rst>`__
   * - route-9
     - fqa_lane_pair
     - M5 pairs for each stretch of rows between halos; to GDS and views
     - +9.5
     - 0
     - +9.4 at FF
     - 0
     - 0 (router)
     - 3,399.7
     - `partition resize and grid <2026-12-22-partition-resize.rst>`__
   * - signoff-9
     - fqa_lane_pair
     - whole sign-off run on route-9
     - +9.5
     - 0
     - +6.7 at FF
     - 0
     - 0
     - 3,399.7
     - `partition resize and grid <2026-12-22-partition-resize.rst>`__
   * - route-7
     - fqa_top
     - on route-7's views with the fixed pin placement; stopped in the fast-corner hold repair after the tree
     - +68.3 (placement parasitics)
     - 0
     - -29.1 at FF before repair
     - not routed
     - not routed
     - not recorded
     - `top constraints, pins and route-7 <2026-12-22-top-constraints-and-pins.rst>`__
   * - route-9
     - fqa_top
     - on the partition's route-9 views; to GDS and views
     - +58.0
     - 0
     - +6.2 at FF
     - 0
     - 0 (router)
     - 4,216.2
     - `top route-9 and its sign-off <2026-12-23-top-route-9.rst>`__
   * - signoff-10
     - fqa_top
     - whole sign-off run on route-9, SIGNOFF FAIL (shift setup -3.25 ns from the constraints, shift hold -93.4 ps, clock slew 72.0 ps at TT)
     - -3,254.1 (shift)
     - not recorded
     - -93.4 at SS (shift)
     - 0
     - 0
     - 4,216.2
     - `top route-9 and its sign-off <2026-12-23-top-route-9.rst>`__
   * - signoff-11
     - fqa_top
     - whole sign-off run on route-9 with the shift inputs' latency declared included, SIGNOFF FAIL (sdc: those options are not supported; shift hold -93.4 ps; clock slew 72.0 ps at TT)
     - +61.9
     - not recorded
     - -93.4 at SS (shift)
     - 0
     - 0
     - 4,216.2
     - `top route-9 and its sign-off <2026-12-23-top-route-9.rst>`__
   * - signoff-12
     - fqa_top
     - whole sign-off run on route-9 with the shift inputs' virtual clock (commit ca2cd2d), SIGNOFF OPEN, 27 passed (sdc passes; open: shift hold -93.4 ps, clock slew 72.0 ps at TT)
     - +61.9
     - not recorded
     - -93.4 at SS (shift)
     - 0
     - 0
     - 4,216.2
     - `top fix stage <2026-12-23-top-fix.rst>`__
   * - fix-1
     - fqa_top
     - fix stage on route-9 (clock leaves split, 163 hold buffers, every net routed again); kept
     - +34.9 (flow), +38.2 (sign-off)
     - 0
     - -17.6 at SS (shift, sign-off)
     - 0
     - 0 (router)
     - 4,228.6
     - `top fix stage <2026-12-23-top-fix.rst>`__
   * - fix-2
     - fqa_top
     - fix stage with 35 ps on the clk inputs and 20 ps more on the scan inputs (499 hold buffers); not kept
     - +13.7 (flow), +17.0 (sign-off)
     - 0
     - -27.6 at SS (shift, sign-off)
     - 0
     - 0 (router)
     - not recorded
     - `top fix stage <2026-12-23-top-fix.rst>`__
   * - signoff-13
     - fqa_top
     - whole sign-off run on fix-1 (commit 841687e), SIGNOFF OPEN, 28 passed (clocks pass, worst clock slew 34.3 ps at TT; open: shift hold -17.6 ps at SS); func hold +8.3 ps at FF, IR 0.78% / 0.77%
     - +38.2
     - not recorded
     - -17.6 at SS (shift)
     - 0
     - 0
     - 4,228.6
     - `top fix stage <2026-12-23-top-fix.rst>`__
   * - views-1
     - fqa_top
     - sign-off's slack and electrical checks on fix-1 with the partition views of commit 2e42fa1 (derated input checks, setup at 100 ps, hold at 0 ps, 100 ps slew limit; early derate 0.90 at the top): 115 slew misses, func hold -1.8 ps at FF, shift hold -35.8 ps at SS
     - +2.1
     - not recorded
     - -35.8 at SS (shift)
     - 0
     - 0
     - 4,228.6
     - `partition views and route-10 <2026-12-23-views-and-route-10.rst>`__
   * - route-10a
     - fqa_top
     - rebuilt on the views of commit 2e42fa1, stopped at the fast hold repair after global route (RSZ-3009)
     - -86.0 (global route, after repair; -190.1 before)
     - -571.8
     - -43.1 at SS (global route)
     - not recorded
     - not routed
     - not recorded
     - `partition views and route-10 <2026-12-23-views-and-route-10.rst>`__
   * - views-2
     - fqa_top
     - sign-off's slack and electrical checks on fix-1 with the table views of commit f88f280: 115 slew misses, func hold -0.3 ps at FF, shift passes (beyond the slew limit, extrapolated)
     - +30.4
     - not recorded
     - -0.3 at FF (func)
     - 0
     - 0
     - 4,228.6
     - `partition views and route-10 <2026-12-23-views-and-route-10.rst>`__
   * - route-10
     - fqa_top
     - rebuilt on the table views; global route reached, then started again from the tree stage with a line of clock buffers to the register clock muxes
     - -23.8 (global route, after repair; -429.3 before)
     - -80.7
     - -3.2 at SS (global route)
     - not recorded
     - not routed
     - not recorded
     - `partition views and route-10 <2026-12-23-views-and-route-10.rst>`__
   * - signoff-14
     - fqa_lane_pair
     - rebuilt on a new machine from commit ada7a86 with an empty build folder (58 minutes to views), every figure equal to route-9's; whole sign-off run, SIGNOFF PASS, 28 passed, the 13 recorded figures equal to signoff-9's
     - +9.5
     - 0
     - +6.7 at FF
     - 0
     - 0
     - 3,399.7
     - `rebuild and route-11 <2026-12-24-rebuild-and-route-11.rst>`__
   * - route-11
     - fqa_top
     - rebuilt from commit ada7a86 on the partition's table views, with the clk root's clock line; to GDS with the first fix stage (post-route stage setup +17.2 ps, hold +4.7 ps; fix stage shift hold at SS +42.6 ps)
     - +12.2 (sign-off)
     - 0
     - +8.0 at FF (sign-off)
     - 0
     - 0 (router)
     - 4,328.1
     - `rebuild and route-11 <2026-12-24-rebuild-and-route-11.rst>`__
   * - signoff-15
     - fqa_top
     - whole sign-off run on route-11, SIGNOFF PASS, 29 passed; flat timing then missed func hold at FF by 6.8 ps at the top's own scan inputs
     - +12.2
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 4,328.1
     - `rebuild and route-11 <2026-12-24-rebuild-and-route-11.rst>`__
   * - signoff-16
     - fqa_top
     - route-11 with the fix stage run again (commit d66ec6a, the top's own scan inputs' hold 20 ps stricter, 361 cells added); whole sign-off run, SIGNOFF PASS, 29 passed; flat timing passes (func hold +1.8 ps at FF); views written at SS, TT and FF
     - +9.6
     - 0
     - +7.9 at FF
     - 0
     - 0
     - 4,329.2
     - `rebuild and route-11 <2026-12-24-rebuild-and-route-11.rst>`__
   * - route-12
     - fqa_lane_pair
     - ``make signoff`` from a clean checkout of commit 8e5e7d9 with an empty build folder; equal to route-9 up to global routing except for the order of the supply nets' connections, after which detailed routing took another course; views tabled over the clock's edge at clk
     - +6.9 (post-route stage)
     - 0
     - +8.7 (post-route stage, SS and FF)
     - 0
     - 0 (router)
     - 3,397.7
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - signoff-17
     - fqa_lane_pair
     - whole sign-off run on route-12 within make signoff, SIGNOFF PASS, 28 passed (lock not applicable in the clean checkout's folder)
     - +6.9
     - 0
     - +5.6 at FF
     - 0
     - 0
     - 3,397.7
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - route-12
     - fqa_top
     - ``make signoff`` from a clean checkout of commit 8e5e7d9, on the partition's route-12 views; to GDS with the fix stage (fix stage setup +9.1 ps, hold +28.3 ps at SS, shift hold at SS +63.7 ps)
     - +9.1 (fix stage)
     - 0
     - +4.0 at FF (fix stage)
     - 0
     - 0 (router)
     - 4,315.1
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - signoff-18
     - fqa_top
     - whole sign-off run on route-12 within make signoff, SIGNOFF PASS, 29 passed (lock not applicable in the clean checkout's folder)
     - +9.1
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 4,315.1
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - signoff-19
     - fqa_lane_pair
     - ``signoff run --release`` on route-12 (release 1.0, commit 8e5e7d9's inputs), SIGNOFF PASS, 29 passed
     - +6.9
     - 0
     - +5.6 at FF
     - 0
     - 0
     - 3,397.7
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - signoff-20
     - fqa_top
     - ``signoff run --release`` on route-12 (release 1.0, commit 8e5e7d9's inputs), SIGNOFF PASS, 30 passed
     - +9.1
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 4,315.1
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - signoff-21
     - fqa_lane_pair
     - whole sign-off run on route-12 with ``--record``, which wrote route-12's figures to runs/signoff.csv; SIGNOFF PASS, 28 passed
     - +6.9
     - 0
     - +5.6 at FF
     - 0
     - 0
     - 3,397.7
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - signoff-22
     - fqa_top
     - whole sign-off run on route-12 with ``--record``, which wrote route-12's figures to runs/signoff.csv; SIGNOFF PASS, 29 passed
     - +9.1
     - 0
     - +8.8 at FF
     - 0
     - 0
     - 4,315.1
     - `views over the clock edge, and make signoff <2026-12-24-clean-signoff.rst>`__
   * - route-13
     - fqa_lane_pair
     - ``make signoff`` from a clean checkout of commit aa427b7 (the flow of 6e5102e) with an empty build folder; chain stage deletes its tie cells in name order, stages stop on misses, extraction read before the SDC
     - +12.4 (final stage, SS alone)
     - 0
     - +9.4 (final_fast stage, FF alone)
     - 0
     - 0 (router)
     - 3,401.4
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - route-13b
     - fqa_lane_pair
     - a second clean build of the same commit beside route-13, 8 threads each; every stage database equal to route-13's (make compare-builds)
     - +12.4 (final stage, SS alone)
     - 0
     - +9.4 (final_fast stage, FF alone)
     - 0
     - 0 (router)
     - 3,401.4
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - signoff-23
     - fqa_lane_pair
     - whole sign-off run on route-13 within make signoff, SIGNOFF PASS, 28 passed (lock not applicable in the clean checkout's folder)
     - +12.4
     - 0
     - +9.4 at FF
     - 0
     - 0
     - 3,401.4
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - signoff-24
     - fqa_lane_pair
     - ``signoff run --release`` on route-13 from the project folder, SIGNOFF PASS, 29 passed (lock included)
     - +12.4
     - 0
     - +9.4 at FF
     - 0
     - 0
     - 3,401.4
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - signoff-25
     - fqa_lane_pair
     - whole sign-off run on route-13 with ``--record``, which wrote its figures to runs/signoff.csv; SIGNOFF PASS, 28 passed
     - +12.4
     - 0
     - +9.4 at FF
     - 0
     - 0
     - 3,401.4
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - route-13
     - fqa_top
     - ``make signoff`` from a clean checkout, on the partition's route-13 views; equal to route-13b at every stage database except the global-route ones, whose DEFs are equal; stopped by the eco stage's slew check (slew repair at 45% on wire load models for its new buffers)
     - -320.3 (eco stage)
     - not read
     - -6.9 (eco stage, SS and FF)
     - 0
     - 0 (router); 73 slew violations
     - not read
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - route-13b
     - fqa_top
     - second clean build beside route-13, the same up to and including the failed eco database
     - -320.3 (eco stage)
     - not read
     - -6.9 (eco stage, SS and FF)
     - 0
     - 0 (router); 73 slew violations
     - not read
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - route-13-eco
     - fqa_top
     - route-13's routed top through eco and fix again, with the eco stage's slew repair on global-route estimates (04eeb98); eco passed its checks (setup +3.9 ps, 0 slew violations); fix routed clean and failed its checks
     - -0.5 (fix stage)
     - not read
     - -1.2 at FF (fix stage); shift hold +4.0 at SS
     - 0
     - 0 (router); 1 slew violation
     - not read
     - `a build that repeats itself <2026-12-24-repeatable-build.rst>`__
   * - route-13-fix-1
     - fqa_top
     - route-13-eco's eco database through a fix stage that routes only the changed nets (one round), final and final_fast; stopped by final_fast
     - +8.3 (final stage)
     - 0
     - +4.5 at FF (final_fast)
     - not read
     - 0 (router)
     - not read
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - route-13-fix-2
     - fqa_top
     - the same with the split clock leaves routed and extracted before the repairs; stopped by the final stage's setup check
     - +5.1 (final stage)
     - 0
     - not reached
     - not read
     - 0 (router)
     - not read
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - route-14
     - fqa_top
     - commit 3687bcf in the project folder on route-13's routed top: eco (equal to route-13-eco and route-14b), fix with its input buffers sized, final; stopped by final_fast
     - +7.2 (final stage)
     - 0
     - +3.7 at FF (final_fast)
     - not read
     - 0 (router)
     - not read
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - route-14b
     - fqa_top
     - the same in the second build's folder; eco database equal to route-14's (5c9daebe); its fix stage was stopped for the next commit
     - +3.9 (eco stage)
     - not read
     - -6.4 (eco stage)
     - not read
     - 0 (router)
     - not read
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - route-15
     - fqa_top
     - ``make signoff`` in the project folder (flow of commit 54dde6c) from route-14's eco database: fix with its hold round, final, GDS, views and the project's checks; 12 of 14 steps passed (signoff-top on record alone, flat-timing on func hold at FF, -2.7 ps)
     - +9.0 (final stage)
     - 0
     - +8.2 at FF (final_fast)
     - not read
     - 0 (router)
     - 4,310.4
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - route-15b
     - fqa_top
     - the same top stages in the second build's folder; every stage figure equal to route-15's, final DEF differs in the routes of 23 of 33,281 nets
     - +9.0 (final stage)
     - 0
     - +8.2 at FF (final_fast)
     - not read
     - 0 (router)
     - not read
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - signoff-26
     - fqa_lane_pair
     - whole sign-off run on route-13 within route-15's make signoff, SIGNOFF PASS, 29 passed
     - +12.4
     - 0
     - +9.4 at FF
     - 0
     - 0
     - 3,401.4
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - signoff-27
     - fqa_top
     - whole sign-off run on route-15 within make signoff, SIGNOFF FAIL, 29 passed; only record failed (wire length 263,457 um against route-12's recorded 269,320 um)
     - +9.1
     - 0
     - +8.2 func and +5.7 shift at FF
     - 0
     - 0
     - 4,310.4
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - signoff-28
     - fqa_top
     - ``signoff run --release`` on route-15 from the project folder, SIGNOFF FAIL, 29 passed (lock included); only record failed, against route-12's figures
     - +9.1
     - 0
     - +8.2 func and +5.7 shift at FF
     - 0
     - 0
     - 4,310.4
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - signoff-29
     - fqa_top
     - whole sign-off run on route-15 with ``--record``, which wrote route-15's figures to runs/signoff.csv; SIGNOFF PASS, 29 passed
     - +9.1
     - 0
     - +8.2 func and +5.7 shift at FF
     - 0
     - 0
     - 4,310.4
     - `the top's fix stage <2026-12-24-top-fix-rounds.rst>`__
   * - route-16
     - fqa_top
     - the top's fix stage with a full global route in each round (flow of 6624370 and the change, not committed) on route-14's eco database in the project's build folder; final and final_fast passed
     - +9.9 (final stage)
     - 0
     - +8.4 at FF (final_fast)
     - not read
     - 0 (router)
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-16b
     - fqa_top
     - the same in the second build's folder; equal figures, but the hold round routed 44 nets against route-16's 60, and the final DEFs differ in the routes of 33 of 33,276 nets
     - not read
     - 0
     - not read
     - not read
     - 0 (router)
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-16x, route-16y
     - fqa_top
     - two trials of the same stage with each round's DEF written (``FIX_DEFS=1``) and the nets without wires listed; equal DEFs after every round, 22 nets without wires and unchanged pins in the hold round of both
     - not read
     - 0
     - -7.6 at FF against the repair constraints (fix stage)
     - not read
     - 0 (router)
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-17, route-17b
     - fqa_top
     - commit 09b4929 (``make signoff`` in the project folder, and the second build's folder): byte-equal fix databases (532fa447), both stopped at the end of the fix stage on two nets without wires off the repaired paths
     - +10.7 (fix stage)
     - 0
     - -1.0 at FF against the repair constraints (fix stage)
     - not read
     - 0 (router)
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-18
     - fqa_top
     - commit 844ac60: ``make signoff`` in the project folder (fix stage on route-14's eco database, then final, GDS, views and the project's checks), 14 of 14 steps passed; its hold round's repair took 22 unchanged nets' wires
     - +9.9 (final stage)
     - 0
     - +8.4 at FF (final_fast)
     - not read
     - 0 (router)
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-18b
     - fqa_top
     - the same fix stage in the second build's folder, DEFs equal to route-18's after the clock and repair rounds; its hold repair took 2 unchanged nets' wires, and it was stopped in the hold round
     - +10.7 (fix stage, repair round)
     - 0
     - -1.0 at FF against the repair constraints (fix stage)
     - not read
     - 0 (router)
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-19x
     - fqa_top
     - trial of the fix stage with every wire taken off its net during each round's edits (not committed): the hold repair found 273 endpoints and inserted 324 buffers against route-17's 258 and 109; stopped in the repair round
     - not reached
     - not read
     - not reached
     - not read
     - not reached
     - not read
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - signoff-30
     - fqa_lane_pair
     - whole sign-off run on route-13's partition within route-18's make signoff, SIGNOFF PASS, 29 passed
     - +12.4
     - 0
     - +9.4 at FF
     - 0
     - 0
     - 3,401.4
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - signoff-31
     - fqa_top
     - whole sign-off run on route-18 within its make signoff, SIGNOFF PASS, 30 passed (record against route-15's figures included)
     - +10.0
     - 0
     - +8.4 func and +5.9 shift at FF
     - 0
     - 0
     - 4,310.4
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - signoff-32
     - fqa_lane_pair
     - ``signoff run --release`` on route-13's partition from the project folder at commit 75b8971, SIGNOFF PASS, 29 passed (lock included)
     - +12.4
     - 0
     - +9.4 at FF
     - 0
     - 0
     - 3,401.4
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - signoff-33
     - fqa_top
     - whole sign-off run on route-18 with ``--record`` at commit 75b8971, which wrote route-18's figures to runs/signoff.csv; SIGNOFF PASS, 29 passed
     - +10.0
     - 0
     - +8.4 func and +5.9 shift at FF
     - 0
     - 0
     - 4,310.4
     - `the same routes in every build <2026-12-25-top-fix-repeat.rst>`__
   * - route-20
     - fqa_lane_pair
     - commit 629d3a0 in the project folder, the partition's stages from the tree's hold stage on, with scan_en given the zero minimum in the hold repairs; parted from route-13 at that stage and stopped at final_fast on hold at FF
     - +10.4 (final stage)
     - 0
     - +4.5 at FF (final_fast, against 6)
     - not read
     - 0 (router)
     - not read
     - `AXI-domain reset, scan enable timing and the capture mask <2026-12-25-axi-reset-and-scan-enable.rst>`__
   * - route-21
     - fqa_lane_pair
     - commit 946be2e in the project folder, from the scan stage on, with two buffers at the scan_en port; stopped at the final stage on 26 slew violations at SS (clock-gate SE pins on the test_mode tree, 322 ps against 320)
     - +14.3 (final stage)
     - 0
     - not reached
     - not read
     - 0 (router)
     - not read
     - `AXI-domain reset, scan enable timing and the capture mask <2026-12-25-axi-reset-and-scan-enable.rst>`__
   * - route-22
     - fqa_lane_pair
     - commit ac58f46 in the project folder, post-route stage on route-21's routed database with slew checked at every level; read no slew violation before routing again, and was stopped
     - +6.3 (post-route stage, before its repair)
     - not read
     - +0.9 (before its repair)
     - not read
     - not reached
     - not read
     - `AXI-domain reset, scan enable timing and the capture mask <2026-12-25-axi-reset-and-scan-enable.rst>`__
   * - route-23
     - fqa_lane_pair
     - commit 02e7ad1 in the project folder, post-route stage on route-21's routed database with slew repaired whenever it routes again (32 buffers in 18 nets), then final, GDS and views; every stage check met
     - +17.4 (final stage)
     - 0
     - +9.5 at FF (final_fast)
     - not read
     - 0 (router)
     - not read
     - `AXI-domain reset, scan enable timing and the capture mask <2026-12-25-axi-reset-and-scan-enable.rst>`__
   * - signoff-34
     - fqa_lane_pair
     - whole sign-off run on route-23 with ``--record``; SIGNOFF FAIL, 20 passed: rtl, structure, crossings, equiv, power, ir and gatesim could not read the netlist, which declared scan_enable_delay_0 as a wire and a cell, and parasitics missed that net; slack, electrical, clocks and sdc passed
     - +17.4
     - 0
     - +9.5 func and shift at FF
     - not read
     - drc passed
     - 3,372.5
     - `AXI-domain reset, scan enable timing and the capture mask <2026-12-25-axi-reset-and-scan-enable.rst>`__
   * - route-24
     - fqa_lane_pair
     - ``make signoff`` of commit 8b898f5 in the project folder, from the scan stage on (scan_en's port buffers with nets of their own); the same placement, tree and global route as route-23, parted from it in the post-route stage; every stage check met
     - +11.8 (final stage)
     - 0
     - +7.6 at FF (final_fast)
     - not read
     - 0 (router)
     - 3,372.5
     - `route-24 and signoff-35 <2026-12-26-axi-reset-and-scan-enable-signoff.rst>`__
   * - signoff-35
     - fqa_lane_pair
     - whole sign-off run on route-24 with ``--record``; SIGNOFF PASS, 28 passed; shift's worst setup is scan_en's, +3,895 ps at SS
     - +11.8
     - 0
     - +7.6 func and shift at FF
     - 0
     - 0
     - 3,372.5
     - `route-24 and signoff-35 <2026-12-26-axi-reset-and-scan-enable-signoff.rst>`__
   * - route-24a
     - fqa_top
     - commit 6410e81 in a second checkout at 8 threads, on route-23's partition views, up to the tree stage; crossings on its chain database failed with 1,222 unlisted crossings in shift, then passed with the new entries; the tree stage stopped on RSZ-3006 at a held output buffer, then passed with the release (commit 8b898f5); stopped there, since route-24's partition differs from route-23's
     - +19.9 (tree stage)
     - 0
     - +10.0 at SS (tree stage)
     - not reached
     - not reached
     - not read
     - `route-24 and signoff-35 <2026-12-26-axi-reset-and-scan-enable-signoff.rst>`__
   * - route-24
     - fqa_top
     - ``make signoff`` of commit 8b898f5 in the project folder, from synthesis on route-24's partition; post-route stage met setup and slew (hold -2.2 ps, which the last stage repairs); the last repair stage read hold -20.2 ps at FF after its repair round and was stopped in its hold round by the end of the session; not signed off, since commit 506417c changed the top's RTL
     - +9.5 (last stage, after its repair round)
     - not read
     - -20.2 at FF (last stage, after its repair round)
     - not read
     - 0 (router, post-route stage)
     - not read
     - `route-24 and signoff-35 <2026-12-26-axi-reset-and-scan-enable-signoff.rst>`__
   * - route-25
     - fqa_top
     - ``make signoff`` of commit 506417c in the project folder at 8 threads, from synthesis on route-24's partition; global route -10.5 ps before the post-route stage, which routed every net again for 7 slew violations and met setup (+10.5 ps); the last repair stage added 302 and 131 cells in its two rounds, 0 router violations; final stage met both targets
     - +7.2
     - 0
     - +7.2 at FF
     - 0
     - 0
     - 4,271.3
     - `route-25 and signoff-36/37 <2026-12-26-capture-mask-clock.rst>`__
   * - signoff-36
     - fqa_lane_pair
     - whole sign-off run on route-24 with ``--record`` (same ``make signoff`` as route-25); SIGNOFF PASS, 28 passed, the figures of signoff-35
     - +11.8
     - 0
     - +7.6 func and shift at FF
     - 0
     - 0
     - 3,372.5
     - `route-25 and signoff-36/37 <2026-12-26-capture-mask-clock.rst>`__
   * - signoff-37
     - fqa_top
     - whole sign-off run on route-25 with ``--record``; SIGNOFF PASS, 29 passed; the capture-mask paths timed in func (+1,005.8 ps against their 1,176 ps bound at SS); shift setup +408.3 ps at SS, scan_en's worst +4,259.6 ps
     - +7.2
     - 0
     - +7.2 func at FF, +8.6 shift at FF
     - 0
     - 0
     - 4,271.3
     - `route-25 and signoff-36/37 <2026-12-26-capture-mask-clock.rst>`__
   * - signoff-38
     - fqa_lane_pair
     - whole sign-off run on route-24 with ``--record`` (``make signoff`` of commit b44006f, no stage rebuilt); SIGNOFF PASS, 28 passed, the figures of signoff-36
     - +11.8
     - 0
     - +7.6 func and shift at FF
     - 0
     - 0
     - 3,372.5
     - `signoff-38/39 <2026-12-26-route-25-signoff.rst>`__
   * - signoff-39
     - fqa_top
     - whole sign-off run on route-25 with ``--record`` (same ``make signoff``); SIGNOFF PASS, 29 passed, the figures of signoff-37; every project step of the run passed, the timed top scan shift, routed IR, views and pin check included, and flat timing's paths through clears read +949.2 ps or more
     - +7.2
     - 0
     - +7.2 func at FF, +8.6 shift at FF
     - 0
     - 0
     - 4,271.3
     - `signoff-38/39 <2026-12-26-route-25-signoff.rst>`__
