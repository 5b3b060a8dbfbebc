======================================
First whole sign-off of the partition
======================================

``signoff run signoff/fqa_lane_pair.toml --record`` on the database and GDS of the
partition's first route, with the bench of the top run through u_pair0 to u_pair3.
Verdict: SIGNOFF FAIL, 25 checks passed, ir and mutants failed. Both stand in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +15.6 ps
   * - hold slack, FF
     - +3.2 ps
   * - cell area
     - 3,301.9 um2
   * - utilization
     - 50.5%
   * - power at the workload
     - 76.4 mW
   * - router violations, DRC markers
     - 0, 0
   * - clock latency and skew, SS
     - 258.5 ps, 26 ps
   * - hold buffers
     - 94.8 um2, 2.9% of cell area

The tool's lines for the two failures::

    FAIL  ir           0 of 2 items passed, 717 s
            fail drop/VDD: 0.70157 % (at most 0.6), 4.91 mV at sram_clkbuf_8 (72.252, 96.12)
            fail drop/VSS: 0.77471 % (at most 0.6), 5.42 mV at sram_clkbuf_9 (72.252, 61.83)
    FAIL  mutants      1 of 2 items passed, 734 s
            fail all: 76.667 % (at least 85), 23 of 30 caught

The drop is higher than the floorplan's 0.28% because the run adds the specification's
2.5 mW and 1.2 mW to each SRAM on top of the fakeregfile Liberty's own placeholder
power, where the specification counts them in its place. The SRAMs then draw 69.7 mW
instead of 22.4 mW. This is listed as a fault of the command; the floorplan IR run with
the specified power stands in. The worst points lie beside the centre SRAM columns of
lane 1, so a denser M5 strap pattern there is the layout's own margin if the load is
confirmed.

The partition's own mutant draw differs from the top's, and four of its survivors
show places the bench does not reach: handle bit 18 of lane 1's decisions stuck at 0,
the queue-state SRAM's write clock inverted, one bit of the pending scrub sets and one
bit of a round-copy select. They need better tests.

The first attempt of this run also failed sdc, because the partition's scan ports had
no budget in func mode; the configuration now gives them the broadcast inputs' and the
decision outputs' budgets. It ran the workload alone, which left the mutant figure at
46.7%; the partition's bench now runs all ten runs of the top's bench.

Hold at FF, 3.2 ps, is thin: flat timing at the top is expected to read hold inside a
partition a few picoseconds worse, so the margin of the partition's hold repair is the
next change.

After the bench's handles were spread over every bit, the partition's mutant check
alone (``--only mutants``) catches 24 of 30 over all modules, still under the bar of
26; the handle bit is caught, and the survivors that remain are listed in
signoff/pending.

Second whole sign-off
=====================

``signoff run signoff/fqa_lane_pair.toml --record`` on the rebuilt partition (see the
record of the post-route ECO), with the bench that catches 28 of 30 mutants. Verdict:
SIGNOFF OPEN, every check passes but ir, which stays pending as the same fault of the
command (0.70% on VDD and 0.77% on VSS against 0.6%).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, SS (func and shift)
     - +15.6 ps
     - +7.7 ps
   * - hold slack, FF (func and shift)
     - +3.2 ps
     - +8.7 ps
   * - cell area
     - 3,301.9 um2
     - 3,363.5 um2
   * - utilization
     - 50.5%
     - 51.0%
   * - power at the workload
     - 76.4 mW
     - 76.5 mW
   * - clock latency and skew, SS
     - 258.5 ps, 26 ps
     - 258.0 ps, 24.8 ps
   * - mutants, all and control
     - 23 of 30, 18 of 20
     - 28 of 30, 20 of 20

The run before it, on a database whose ECO had been written after extraction, failed
routing, drc and lvs. The tool's lines named the cause::

    FAIL  routing      5 of 19 items passed
            fail rules/Min_Area/M2: 6841 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS

The ECO stage now writes its database before it extracts, and the next run passed all
three.

The project's routed checks on the same database (``make check-routed``, partition
part): SLVT 10.6% of 22,242 cells, hold buffers 4.7% of cell area, utilization 0.510,
8 chains of 454 to 455 flops. The scan shift simulation of the routed netlist passes
on all 8 chains.
