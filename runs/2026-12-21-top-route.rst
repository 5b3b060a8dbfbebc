=====================
Top routed to GDS
=====================

The first pass of fqa_top from its netlist to GDS, on the partition's views of the
route-2 run: ``make gds views LEVEL=fqa_top`` with 8 threads. Slack figures are the
flow's own OpenSTA reports with the partition's timing views and the SRAMs'
typical-only Liberty, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - placement
     - +34.1
     -
     - ideal clocks; 4,551 scan flops, 7 test-control flops kept plain
   * - scan chains
     - -3.7
     -
     - 10 chains of 455 to 456 flops on p0; 8,180 um from flop to flop; inputs and
       outputs buffered
   * - clock tree and repair
     - +0.5
     - +17.9 at SS; -25.6 at FF before repair, +16.8 after
     - SRAM lead 54.7 ps; clk, aclk and the partitions (pin plus 250.0 ps of their
       own latency) within 429.9 to 442.1 ps at SS; 4,036 hold buffers at FF
   * - global route and repair
     - -103.0 before repair (TNS -453.6), -35.8 after (TNS -100.1)
     - +6.1 at FF
     - no overflow
   * - detailed route
     - -42.8 (extracted, both corners loaded)
     - +8.3
     - 0 router violations
   * - post-route repair
     - +2.6
     - +10.1
     - one setup endpoint (u_pair3/scan_in[0]) by 6 resized cells, 7 hold buffers,
       34,295 nets routed again, 0 violations
   * - views, one corner a session
     - +16.9 at SS, +179.6 at FF
     - +40.8 at SS, +10.1 at FF
     - mean register latency 404.8 ps at SS, 314.8 ps at TT, 261.8 ps at FF

The clock tree stage holds the partitions' clock muxes and the phases at every mux
out of the tree builder. In the first attempt the builder balanced the path through
the delay line against p0 with nine delay buffers on scan_clk and delayed the
partitions' muxes by the whole insertion delay of the top's tree, 24 buffers, since it
saw them as sinks without latency. With the partitions' muxes moved right below their
pins, their clock pins arrive at 137 to 190 ps at SS, and the top's delay buffers at
the muxes bring everything to one arrival. The first balance overshot the partitions
by up to 21 ps, since delay buffers come in steps of about 20 ps. Each group now aims
half a step short.

With test_mode and scan_en free in the flow, scan_clk reached every register through
the muxes beside clk and aclk, and the flow timed paths between them and between the
partitions' phases that no signed mode has (slack -2,927 ps before the tree). The top's
func SDC keeps them apart in the flow's stages only.

The hold session of the clock tree stage wrote its database and reports at 00:00:40
and was then found, eleven minutes later, still busy inside
``rsz::RepairHold::repairHold`` (gdb). It was stopped, its database was kept, and make
went on from it.

The worst setup paths at global route are the partitions' scan outputs to the top's
scan_out ports in func mode, across the die to the west edge: u_pair3/scan_out[0] to
scan_out[24] needs 1,136 ps against the 706 ps that the 470 ps output budget leaves.
