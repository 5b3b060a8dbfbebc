==========================================
Partition resized to 53% and its M5 grid
==========================================

The partition had routed at 51.0% utilization on 120.96 x 99.90 um (route-6), because
its width came from a first guess of 1.3 for the growth of the cell area from the trial
netlist to the routed layout. Route-6 measured that growth, the partition was resized
once from it, and three more routes found and fixed the M5 strap layout that the
narrower partition needed.

Resize
======

Route-6's areas, from its databases:

.. list-table::
   :header-rows: 1

   * - stage
     - cells (um2)
     - taps (um2)
     - SRAMs (um2)
   * - trial netlist
     - 2,798.0
     - 50.8
     - 2,715.3
   * - placed
     - 3,080.8
     - 50.8
     - 2,715.3
   * - routed
     - 3,362.9
     - 50.8
     - 2,715.3

Cells and taps grew 1.22 times from the trial netlist to routing, and the placed cells
1.09 times more on their way to routing. The floorplan now takes 1.22, which gives a
width of 116.64 um (die 11,652 um2, against the goal of at most 11,660 um2). Both
utilization checks now hold 53% within one point, the placed one with its cells
projected by 1.09. Run on route-6, both fail as they must:

::

   FAIL utilization 0.510 with the placed cells taken at 1.09 times their area (limits 0.52 to 0.54)
   FAIL utilization 0.510 (0.52 to 0.54)

Route-7 to route-9
==================

``make gds views LEVEL=fqa_lane_pair`` with 8 threads. Route-7 (commit dc7b06c) kept
the grid of route-6, whose M5 strap pairs stand at a plain 5.4 um pitch centred on the
partition's centre line. At 116.64 um that put the first pair 4.8 um inside the halo
of each outer SRAM column, so the rails beside those columns were fed from one end,
and the SRAM clock buffers placed there drew through them:

::

   FAIL  ir           0 of 2 items passed, 1117 s
         fail drop/VDD: 0.94129 % (at most 0.6), 6.59 mV at sram_clkbuf_column_0 (11.772, 62.1)
         fail drop/VSS: 0.815 % (at most 0.6), 5.71 mV at sram_clkbuf_6 (105.732, 61.83)

Route-8 (commit 4640da3) cut the pitch down so that a pair stood just inside each outer
column's halo and the last one reached the other outer column. VDD fell to 0.32%. The
same pitch put lane 1's inner VSS strap 0.02 um from the halo of lane 1's centre
column, and pdngen cut that strap over the column's whole height. The voltage along
the rails there was flat from the halo to the next strap east, 5.96 mV:

::

   FAIL  ir           1 of 2 items passed, 878 s
         fail drop/VSS: 0.85314 % (at most 0.6), 5.97 mV at sram_clkbuf_9 (70.092, 62.37)

A first answer moved the whole grid inward until every pair kept 0.3 um from each halo
edge (commit 680f3a9). Its pdn stage placed the first pair 1.9 um inside the outer
halos and left 2.9 um of rail beside the centre columns, so it was stopped in global
placement. Route-9 (commit 18c1df1) gives each stretch of rows between halos its own
pairs, 0.3 um inside both ends, with the pitch cut to fit (5.241 um across each lane's
logic). Every rail is then fed at both ends, and no strap comes near a halo.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (120.96 um)
     - route-7
     - route-8
     - route-9
   * - routed utilization (check-routed)
     - 0.510
     - 0.532
     - 0.532
     - 0.532
   * - setup at SS / hold at FF, sign-off (ps)
     - +10.2 / +7.7
     - +13.6 / +9.1
     - +9.1 / +7.4
     - +9.5 / +6.7
   * - IR drop VDD / VSS, sign-off (%)
     - 0.309 / 0.269
     - 0.941 / 0.815
     - 0.320 / 0.853
     - 0.309 / 0.257
   * - power (mW)
     - 29.41
     - 29.41
     - 29.42
     - 29.41
   * - cell area (um2)
     - 3,362.9
     - 3,402.9
     - 3,403.9
     - 3,399.7
   * - sign-off verdict
     - slack and ir alone
     - FAIL (ir), 27 passed
     - FAIL (ir), 27 passed
     - SIGNOFF PASS, 28 passed

Route-8 was built and signed in a second checkout, so its lock check had nothing to
compare. Route-9 was built in a second checkout and signed in the main one
(``signoff run signoff/fqa_lane_pair.toml --record -j 14``):

::

   PASS  ir           2 of 2 items passed, 696 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS fqa_lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF at sign-off is +6.7 ps, 1.0 ps under route-6's +7.7 ps, while the
post-route stage read +9.4 ps with its 12 ps margin, so the margin did not hold the
figure at its earlier value. The scan shift simulation with random functional inputs
passes on route-9's netlist.
