# Garganey-FQA

Garganey-FQA is the fair-queueing admission unit of one egress pipeline of a 51.2 Tb/s
switch's traffic manager, in ASAP7 at 850 MHz. Eight lanes each take one packet
descriptor per cycle and return one decision per packet: admit to the bucket of the
queue's current round, defer to a later bucket, or drop past a horizon of 16 buckets.
Two lanes form the hardened partition `fqa_lane_pair`, placed four times in a row in
the top `fqa_top`, which adds the round master and its broadcast, per-lane decision
counters, an AXI4-Lite register file and clock, reset and scan control. The block holds
48 SRAM macros: ten in each partition and eight in the top.

![fqa_top routed](runs/pictures/fqa_top_routed.png)

The design is **not signed off**. The partition is: its route-9 ends SIGNOFF PASS
(signoff-9: setup +9.5 ps at SS, hold +6.7 ps at FF, IR 0.31% / 0.26% against 0.6%,
11,652 um2). The top's fix-1 database, built on the partition's first views, passed
28 checks of signoff-13, every one but slack. Those views proved optimistic at the
partition pins: their input checks left out the derates and the input slew, their
inputs had no slew limit, and they carry only the latest clock-to-output arc. The
views are now written with derated checks tabled over the input slew and a 100 ps
slew limit on every input, and the top derates their cell delays early by 0.90
([record](runs/2026-12-23-views-and-route-10.rst)). Read with them, fix-1 has 115
partition inputs over the slew limit (up to 1.43 ns on partition 3's scan inputs)
and misses func hold by 0.3 ps at FF. The top is being rebuilt on the new views
(route-10), with a fix stage that now calibrates its scan input repair against the
shift constraints at SS. At global route it misses setup by 23.8 ps at SS on the
partitions' descriptor valid inputs, because the clk root's 150 um stretch to the
register clock mux delays the port reference once routed. That stretch now gets a line
of clock buffers, and route-10 has been started again from the tree stage. Each miss is listed in
`signoff/pending`.

The RTL is frozen at commit 23f2f41 (see below). The figures below come from the
runs named in [runs/runs.rst](runs/runs.rst): the partition's route-9 and signoff-9 on
commit 18c1df1, the top's fix-1 database (route-9 and the fix stage, as committed in
841687e) with signoff-13 and the project's checks on that commit, and the testbench
figures on commit 195ac95. The top's rows still give fix-1 as read with the first
views.

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| clock | 1.176 ns at SS, 35 ps setup and 10 ps hold uncertainty, 5% OCV | partition: setup +9.5 ps at SS, hold +6.7 ps at FF, func and shift; top: func setup +38.2 ps at SS, func hold +8.3 ps at FF, shift hold -17.6 ps at SS at 2 scan inputs of partition 2; flat timing: func hold -11.0 ps at FF, shift hold +26.8 ps at SS | signoff-9; signoff-13 (top); make flat-timing | partition met; top open |
| throughput | 1 decision per cycle per lane | 1.0000 (lowest lane, workload run) | testbench, workload | met on RTL |
| admission latency | at most 7 cycles | 6 cycles (decision at the port from edge a+5) | testbench, every run | met on RTL |
| round broadcast | all eight copies within 5 cycles | written at edge 5 after the report's acceptance | testbench, drain run | met on RTL |
| cells | about 98,000 (21,000 a partition, 14,000 top) | 104,848 synthesized (19,489 a partition, 26,894 top); placed 22,410 a partition (route-9) and 31,265 top (fix-1) | synthesis, routed databases | recorded |
| SRAM macros | 48 | 48 (WAYS 4) | synthesis | met |
| SLVT share | at most 25% of cells | 10.6% (partition, route-9), 8.7% (top, fix-1), routed | make check-routed | met |
| partition utilization | 53% | 0.532 routed, 0.531 placed (projected) | make check-routed, CI floorplan check | met within one point |
| channels | at most 10 um | 8.64 um | floorplan | met |
| outline | 5:1 strip; at most 11,660 um2 (partition) and 67,500 um2 (top) | partition 116.64 x 99.90 um, 11,652 um2; top 584.064 x 115.56 um (5.05:1), 67,494 um2 | signoff-9, signoff-10 (goals) | met |
| routing layers | partitions M1-M6, top M1-M7, M8-M9 grid only | partition within M2-M6, 0 router violations (signoff-9); top within M2-M7, 0 router violations (signoff-10) | signoff | met |
| static IR drop | 3% at 1.25 times the heavier load | partition at 1x, func workload: 0.31% (VDD) / 0.26% (VSS) against its 0.6% share; top 0.78% / 0.77% against 1.8% (signoff-13, sign-off's own check), 1.31% / 1.31% fed from the bumps; the block, levels added at 1.25 times the heavier (func) load: 2.03% / 1.96% against 3% (route-9); shift 0.06% / 0.05% (partition) and 0.14% / 0.19% (top) at 1x | signoff-9, signoff-13, make ir-routed | met (estimates: SRAM power from the specification) |
| port budgets | 530 ps, 590 ps, 470 ps, 1,100 ps, 4 ns | in the SDC; sign-off sdc check passes (partition signoff-9, top early run on this commit) | signoff | passes |
| hold, lockup latches, hold buffers, chain balance | both modes and corners, under 8%, within 10% | partition hold +6.7 ps at FF in both modes; no chain crosses a phase, so no lockup latch; hold buffers 4.8% (partition, route-9), 5.1% (top, fix-1); the block's 42 chains of 454 to 456 flops, 0.4% off the mean; top shift hold open as in the clock row | signoff-9, signoff-13, make check-routed | partition met; top open |
| scan shift | every chain shifts | the block's 42 chains shift a random pattern with random functional inputs, without delays and with the routed netlists' delays at SS and FF (reset tap), each chain driven and strobed against its own phase; the partition's 8 chains alike | make scan-shift, make scan-shift-timed (fix-1 netlists) | met |
| pins | descriptors north over their lanes, decisions and drain south, clk south middle, AXI and scan west | every group on its edge and lane in the top's abstract, 1,123 pins | make check-pins (fix-1) | met |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 100% branches, 27 of 30 mutants (partition, signoff-9); survivors listed in [runs](runs/2026-12-21-mutants.rst) | make ci, signoff | met |
| control outputs after reset | none unknown | none unknown from the eighth cycle (Icarus, four-state) | make check-fourstate | met on RTL |

## Layout

| level | outline | SRAMs | picture |
|---|---|---|---|
| fqa_lane_pair | 116.64 x 99.90 um | 8 fakeregfile_128x64, 2 fakeregfile_64x64 | [routed](runs/pictures/fqa_lane_pair_routed.png) (route-9), [placed](runs/pictures/fqa_lane_pair_placed.png) (route-2) |
| fqa_top | 584.064 x 115.56 um | 8 fakeregfile_64x64, 4 fqa_lane_pair | [routed](runs/pictures/fqa_top_routed.png) (fix-1) and [pins](runs/pictures/fqa_top_pins.png) (route-9), [placed](runs/pictures/fqa_top_placed.png) (route-4, 601.344 um wide) |

## Building and testing

The project needs the tools of the `chip` machine: Yosys with read_slang, OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform. Sign-off is the installed `signoff` command, configured in
`signoff/fqa_lane_pair.toml` and `signoff/fqa_top.toml`; only its SIGNOFF PASS counts as
signed off. An item that the command itself got wrong would stand in `signoff/pending`
as a row whose reason starts with 'tool:', with the project's own figure beside it;
no such row stands now. Sign-off reads the SRAMs' Liberty from run-time copies without
the kit's placeholder power (`scripts/macro_liberty.py`, made by the Makefile), since
the specification counts each SRAM's power in its place.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the partition through placement with its constraint and floorplan checks, the checks' bad-input cases, and the early sign-off run of both levels (about 15 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and views, the whole `signoff` run of each, then the project's own checks below (several hours) |
| `make gds views LEVEL=fqa_lane_pair` | a level through synthesis, floorplan, grid, scan, placement, chains, clock tree, routing, post-route repair, fill, GDS and the hand-off views (also `LEVEL=fqa_top`) |
| `make scan-shift` | shifts a random pattern through every chain of both routed netlists with the staggered phases (Icarus), and a broken chain that must fail |
| `make scan-shift-timed` | the partition's chains with the routed netlist's cell and wire delays from an SDF at SS and FF, and a flop clocked a quarter period late that must fail (about 50 minutes) |
| `make flat-timing` | the whole block flat in OpenSTA, both netlists with their parasitics, func and shift at SS and FF, and a bad SDC that must fail |
| `make check-routed` | SLVT share, partition utilization, channels, hold-buffer area and chain balance on the routed databases, and a bad input that must fail |
| `make ir-routed` | static IR drop of both routed levels in func (the workload's per-instance power from each level's sign-off run, so it runs after `signoff`) and shift, and the block's drop at 1.25 times the heavier load of each level |
| `make boundary-timing` | each partition pin's worst func setup and hold through the partitions' timing views against the flat netlists, at SS and FF |
| `make phase-arrivals` | arrival of each scan clock phase at the registers that it shifts, for every tap, at SS, TT and FF |
| `make check-pins` | the top's abstract against the pin plan, with a pin map picture |
| `make scan-chain-table` | the block's chain definitions and the scan chain page of the documents (`doc/scan_chains.rst`, generated) |
| `make ir LEVEL=...` | static IR drop on the floorplan with the macros' power |
| `make picture-routed-LEVEL` | a picture of a routed level from its GDS |

Outputs go to `build/`, which is not committed. `make views` writes a level's hand-off
views to `build/LEVEL/views/`: GDS, LEF, Liberty at slow, typical and fast (each in a
session of its own), netlist, SPEF (one file, since the kit has one set of extraction
rules), the func and shift SDC, and the scan DEF. `make scan-chain-table` adds the
block's chain definitions to the top's views.

## RTL freeze

The RTL is frozen from commit 23f2f41, whose change set TOP_CHAINS to 10 for chains of
balanced length. No RTL change has followed. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/`.

## Documents

- `doc/specification.rst`: the design as a reference manual, with the floorplan,
  clocking, power grid and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and the outcome of concurrent requests.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the faults found in review and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Every item that a check misses stands in `signoff/pending` with its figure and cause,
the command's checks as `LEVEL:check` and the project's own checks by name. In short:

- The top on the new partition views: route-10 is not yet routed, and misses setup
  by 23.8 ps at global route on the descriptor valid inputs (the clk root's long
  stretch to the register clock mux, which now gets a line of clock buffers; not yet
  rerun past the tree). fix-1,
  read with the new views, has 115 partition inputs over the 100 ps slew limit and a
  func hold miss of 0.3 ps at FF.
- Flat timing's func hold at FF on fix-1 (-11.0 ps at partition 3's descriptor
  inputs), which the new views now show to the top's repair.
- The boundary comparison on fix-1 with the new views is within 5 ps on every pin
  within the slew limit, and fails on the pins beyond it, where the views' checks are
  extrapolated.
- `make signoff` has not yet run from a clean checkout, and the hand-off release
  waits for a signed top.

The partition's hold at FF (+6.7 ps) is 1.0 ps thinner than route-6's, which the
post-route stage's 12 ps hold margin did not keep, and its mutant score is 27 of 30 on
this draw. The top's hold repair after the tree holds test_mode at 0 for run time (see
the record).

The figures of this README come from the runs of the commits named at its top.
