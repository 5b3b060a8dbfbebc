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

The RTL and constraints of this commit are not signed off. The RTL changed after
the freeze for one failing test: the AXI domain's reset is now asserted as axi_rst_n
falls, so that the AXI readies and valids are low at every aclk edge of the reset
(review row C18). Shift now times scan_en as a scan port at both levels (C19), and
the capture-mask exception states its true clock and bound (C20). The change is
recorded in [runs/2026-12-25-axi-reset-and-scan-enable.rst](runs/2026-12-25-axi-reset-and-scan-enable.rst).
The partition was built again on the flow of commit 02e7ad1 (route-20 to route-23),
which also repairs scan_en's hold and repairs slew after routing at every level.
Route-23 passed every stage check (setup +17.4 ps at SS, hold +9.5 ps at FF), and its
sign-off run (signoff-34) timed both modes with the new constraints at setup +17.4 ps
and hold +9.5 ps, but failed, because the scan stage had given a scan_en port buffer
and its output net one name, which the netlist checks could not read. The names are
fixed in the latest commit, whose partition is not yet rebuilt. The top has not been
laid out on this change.
Unless a row or paragraph names this change, the figures below come from the earlier
runs that they name, on the RTL and constraints before it.

Release 1.0 is commit 8e5e7d9. `make signoff` ran once from a clean checkout of that
commit with an empty build folder and ended with every step passed: both levels
SIGNOFF PASS (signoff-17, partition: setup +6.9 ps at SS, hold +5.6 ps at FF;
signoff-18, top: setup +9.1 ps at SS, hold +8.8 ps at FF in both modes) and every
project check, the scan shift of all 42 chains with the routed delays at SS and FF and
the boundary comparison of the partitions' views against their netlists included
([record](runs/2026-12-24-clean-signoff.rst)). `signoff run --release` then passed at
both levels (signoff-19 and signoff-20).

A second `make signoff` of the same inputs (commit 5f278dc, a clean clone with no build
folder, route-12b) did not repeat route-12 and failed sign-off at the top: 13 of 14 steps
passed. The partition came out the same in every figure read and passed (29 checks). The
top gave SIGNOFF FAIL with 27 checks passed, setup +4.1 ps and hold +4.1 ps, two M6
shorts between VSS and the clock net clknet_3_4__leaf_top_clk_regs at u_pair0's west edge
(96.501, 37.910 um), the LVS short that they make, and a slew of 0.3399 ns at
wire7773/A against 0.32 ns at SS. Its post-route stage had read setup -2.9 ps and two
router violations and still wrote the GDS. Release 1.0 therefore rests on one build that
the repository does not rebuild. Release 1.0.1 removes the cause of the difference, stops
a build at the stage that misses, and is not yet signed off (see
[the record](runs/2026-12-24-repeatable-build.rst) and Open items). Two clean builds of
its flow (route-13 and route-13b) gave the same partition in every stage database, and
the partition is signed off on it (signoff-23; `signoff run --release` signoff-24, 29
passed). Their top was the same up to its post-route stage, which stopped the build on
73 slew violations.

The top's last repair stage now routes only the nets that its repairs change, after a
full global route in each round, and resizes the input buffers that still drive a hold
miss ([record](runs/2026-12-24-top-fix-rounds.rst),
[record](runs/2026-12-25-top-fix-repeat.rst)). Route-18 (`make signoff` in the project
folder, commit 844ac60, on route-14's eco database of the top) passed every stage check
(setup +9.9 ps at SS, hold +8.4 ps at FF) and SIGNOFF PASS at both levels: signoff-30
(partition, 29 passed) and signoff-31 (top, 30 passed; setup +10.0 ps at SS, func hold
+8.4 ps and shift hold +5.9 ps at FF). Every one of `make signoff`'s 14 steps passed, flat timing
included (func hold at FF +4.1 ps, where route-15 read -2.7 ps). The top is still not released
as 1.0.1, because its fix stage does not repeat: two builds on equal databases give
equal DEFs after its clock and repair rounds, and byte-equal databases when their hold
repairs behave alike (route-17 and route-17b), but the hold repair destroys the wires of
a set of unchanged nets that differs from run to run (2, 2, 22 and 2 nets in route-17,
route-17b, route-18 and route-18b, all at buffers of u_pair3's ports), and the hold
round's routes then differ. `signoff run --record` on route-18's top (signoff-33) gave
SIGNOFF PASS with 29 checks passed and wrote its figures to runs/signoff.csv, and
`signoff run --release` passed on the partition (signoff-32, 29 passed, lock included).
The top's `--release` was not run. The figures in the table below are still release
1.0's.

The RTL was frozen at commit 23f2f41 (see below). Unless a row names another run, the
figures below come from the `make signoff` run of commit 8e5e7d9 (the partition's and
the top's route-12, signoff-17 and signoff-18), named in [runs/runs.rst](runs/runs.rst),
and the testbench figures from commit 195ac95.

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| clock | 1.176 ns at SS, 35 ps setup and 10 ps hold uncertainty, 5% OCV | partition: setup +6.9 ps at SS, hold +5.6 ps at FF, func and shift; top: func setup +9.1 ps at SS, hold +8.8 ps at FF in both modes, shift setup +407.0 ps at SS; flat timing: func setup +8.4 ps at SS, func hold +6.1 ps at FF, shift hold +8.8 ps at FF | signoff-17 (partition); signoff-18 (top); make flat-timing (route-12) | met |
| throughput | 1 decision per cycle per lane | 1.0000 (lowest lane, workload run) | testbench, workload | met on RTL |
| admission latency | at most 7 cycles | 6 cycles (decision at the port from edge a+5) | testbench, every run | met on RTL |
| round broadcast | all eight copies within 5 cycles | written at edge 5 after the report's acceptance | testbench, drain run | met on RTL |
| cells | about 98,000 (21,000 a partition, 14,000 top) | 104,848 synthesized (19,489 a partition, 26,894 top); placed 22,382 a partition and 31,838 top (route-12) | synthesis, routed databases | recorded |
| SRAM macros | 48 | 48 (WAYS 4) | synthesis | met |
| SLVT share | at most 25% of cells | 10.6% (partition), 8.7% (top), routed (route-12) | make check-routed | met |
| partition utilization | 53% | 0.532 routed, 0.531 placed (projected) | make check-routed, CI floorplan check | met within one point |
| channels | at most 10 um | 8.64 um | floorplan | met |
| outline | 5:1 strip; at most 11,660 um2 (partition) and 67,500 um2 (top) | partition 116.64 x 99.90 um, 11,652 um2; top 584.064 x 115.56 um (5.05:1), 67,494 um2 | signoff-17, signoff-18 (goals) | met |
| routing layers | partitions M1-M6, top M1-M7, M8-M9 grid only | partition within M2-M6, 0 router violations (signoff-17); top within M2-M7, 0 router violations (signoff-18) | signoff | met |
| static IR drop | 3% at 1.25 times the heavier load | partition at 1x, func workload: 0.31% (VDD) / 0.29% (VSS) against its 0.6% share; top 0.78% against 1.8% (signoff-18, sign-off's own check), 1.31% / 1.31% fed from the bumps; the block, levels added at 1.25 times the heavier (func) load: 2.03% / 2.00% against 3%; shift 0.06% / 0.05% (partition) and 0.14% / 0.19% (top) at 1x (route-12) | signoff-17, signoff-18, make ir-routed | met (estimates: SRAM power from the specification) |
| port budgets | 530 ps, 590 ps, 470 ps, 1,100 ps, 4 ns | in the SDC; sign-off sdc check passes (signoff-17, signoff-18); with this commit's constraints, scan_en timed in shift against each phase, early sign-off sdc check passes at both levels (CI, commit 2c2da06) | signoff | passes |
| hold, lockup latches, hold buffers, chain balance | both modes and corners, under 8%, within 10% | hold +5.6 ps (partition) and +8.8 ps (top) at FF in both modes; no chain crosses a phase, so no lockup latch; hold buffers 4.8% (partition), 5.1% (top); the block's 42 chains of 454 to 456 flops, 0.4% off the mean (route-12) | signoff-17, signoff-18, make check-routed | met |
| scan shift | every chain shifts | the block's 42 chains shift a random pattern with random functional inputs, each chain driven and strobed against its own phase, without delays and with the routed netlists' cell and wire delays at SS and FF at the reset tap (route-12) | make scan-shift, make scan-shift-timed | met |
| pins | descriptors north over their lanes, decisions and drain south, clk south middle, AXI and scan west | every group on its edge and lane in the top's abstract, 1,123 pins (route-12) | make check-pins | met |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines and branches (partition), 100% lines and 99.6% branches (top); 28 of 30 mutants (partition, signoff-17) and 29 of 30 (top, signoff-18); survivors listed in the [record](runs/2026-12-24-clean-signoff.rst); with this commit's RTL, 100% lines and 99.6% branches and every mutant of the top's draw caught (CI's function run of commit 2c2da06) | make ci, signoff | met |
| control outputs after reset | none unknown | none unknown from the eighth cycle (Icarus, four-state) | make check-fourstate | met on RTL |

## Layout

| level | outline | SRAMs | picture |
|---|---|---|---|
| fqa_lane_pair | 116.64 x 99.90 um | 8 fakeregfile_128x64, 2 fakeregfile_64x64 | [routed](runs/pictures/fqa_lane_pair_routed.png) (route-23), [placed](runs/pictures/fqa_lane_pair_placed.png) (route-2) |
| fqa_top | 584.064 x 115.56 um | 8 fakeregfile_64x64, 4 fqa_lane_pair | [routed](runs/pictures/fqa_top_routed.png) (route-18), [pins](runs/pictures/fqa_top_pins.png) (route-12), [placed](runs/pictures/fqa_top_placed.png) (route-4, 601.344 um wide) |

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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the equivalence proof of partition mutant 30, the partition through placement with its constraint and floorplan checks, the checks' bad-input cases, and the early sign-off run of both levels (about 15 minutes) |
| `make signoff` | both levels from a clean checkout to GDS and views, the whole `signoff` run of each, then the project's own checks below; the steps run side by side where their inputs allow (at most 4 at a time, `SIGNOFF_JOBS`), each into its own log in `build/signoff_steps/`, and the last lines list each step's verdict; `SIGNOFF_FLAGS=--record` makes both sign-off runs renew `runs/signoff.csv` (4 hours 15 minutes on 15 cores in the route-12 run) |
| `make gds views LEVEL=fqa_lane_pair` | a level through synthesis, floorplan, grid, scan, placement, chains, clock tree, routing, post-route repair, fill, GDS and the hand-off views (also `LEVEL=fqa_top`) |
| `make scan-shift` | shifts a random pattern through every chain of both routed netlists with the staggered phases (Icarus), and a broken chain that must fail |
| `make scan-shift-timed` | both levels' chains with the routed netlists' cell and wire delays from an SDF at SS and FF, and a flop clocked a quarter period late that must fail the partition (the top took 38 minutes a corner in the route-12 run; `scan-shift-timed-pair`, `scan-shift-timed-top-ss` and `scan-shift-timed-top-ff` run the parts alone) |
| `make flat-timing` | the whole block flat in OpenSTA, both netlists with their parasitics, func and shift at SS and FF, and a bad SDC that must fail |
| `make check-routed` | SLVT share, partition utilization, channels, hold-buffer area and chain balance on the routed databases, and a bad input that must fail |
| `make ir-routed` | static IR drop of both routed levels in func (the workload's per-instance power from each level's sign-off run, so it runs after `signoff`) and shift, and the block's drop at 1.25 times the heavier load of each level |
| `make boundary-timing` | each partition pin's worst func setup and hold through the partitions' timing views against the flat netlists, at SS and FF |
| `make phase-arrivals` | arrival of each scan clock phase at the registers that it shifts, for every tap, at SS, TT and FF |
| `make check-pins` | the top's abstract against the pin plan, with a pin map picture |
| `make scan-chain-table` | the block's chain definitions and the scan chain page of the documents (`doc/scan_chains.rst`, generated) |
| `make prove-mutant-30` | proves that partition mutant 30 (lane 1's way_write_mask[1] stuck at 1) changes no port of the lane and no SRAM pin: the lane is cut from `rtl/` with its SRAMs as free inputs and run twice from the all-zero state, the second copy reading free values in bits 63:1 of every invalid way-1 word, and ABC's dprove finds the two equal; a harness that frees valid words too, a run without the all-zero start and the proof on that first harness must all fail (about 2 minutes). It does not cover the SRAM models, other start states or the pair's registers around the lane |
| `make ir LEVEL=...` | static IR drop on the floorplan with the macros' power |
| `make picture-routed-LEVEL` | a picture of a routed level from its GDS |

Outputs go to `build/`, which is not committed. `make views` writes a level's hand-off
views to `build/LEVEL/views/`: GDS, LEF, Liberty at slow, typical and fast (each in a
session of its own), netlist, SPEF (one file, since the kit has one set of extraction
rules), the func and shift SDC, and the scan DEF. `make scan-chain-table` adds the
block's chain definitions to the top's views.

## RTL freeze

The RTL is frozen from commit 23f2f41, whose change set TOP_CHAINS to 10 for chains of
balanced length. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/`. One has followed: commit c102c79 asserts the
AXI-domain reset with axi_rst_n (fqa_reset_sync) and gates the AXI readies and valids
with it, for the failing testbench run axi_reset_outputs (review row C18).

## Documents

- `doc/specification.rst`: the design as a reference manual, with the floorplan,
  clocking, power grid and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and the outcome of concurrent requests.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the faults found in review and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Every item that a check misses stands in `signoff/pending` with its figure and cause,
the command's checks as `LEVEL:check` and the project's own checks by name: none on
route-18, whose flat func hold at FF passes at +4.1 ps. Left open, without a
failing check:

- The top has not been laid out or signed off with the RTL and constraints of this
  commit, so nothing yet shows at sign-off the AXI outputs' new path from axi_rst_n,
  the capture-mask paths bounded by the new exception in the func timing report, or
  scan_en's timing at the top, for which flat timing now reports each phase's setup,
  hold and arrival spread.
- A single 4 ns window after one scan_clk edge cannot clear all four phases, so
  scan_en may change only in a scan_clk period without a rising edge (the
  specification, section Scan enable). The per-phase checks cover that window by the
  reasoning given there. No simulation or tester pattern exercises it.
- The scan stage puts two buffers at each level's scan_en port, and the global
  placement's design repair replaces the second when it buffers the fanout.
- Release 1.0 is not rebuilt by its own commit (route-12b above). The flow of release
  1.0.1 repeats itself through the top's eco stage, and through the clock and repair
  rounds of its fix stage. The fix stage's hold repair destroys the wires of unchanged
  nets, a different set from run to run, so its hold round does not repeat (see above).
  Rerouting the worst paths of the repaired endpoints did not cover those nets, and
  taking every wire off its net during the repairs changed the repairs' timing (324
  hold buffers against 109); neither is in the flow.
- Sign-off reads the top's shift hold at FF at +5.9 ps on route-18 (signoff-31), under
  the 6 ps that the flow's targets set for func. The fix stage checks shift hold at SS
  only.
- The top's two global-route databases of route-13 and route-13b differ in bytes,
  though their DEFs, guides and pin access are equal and so is the routed database that
  follows. The difference is not found.
- The cause of route-12b's M6 short is likely, not proven: the database was not kept
  (see the record).
- The partition's hold at FF is +5.6 ps on route-12. Its post-route stage read +8.7 ps
  on the same database, because it chose the ports' reference register before reading
  the extraction. The stages now read the extraction first, and read 5.6 ps there.
- One mutant of this draw survives: lane 1's way_write_mask[1] stuck at 1 in the
  partition. It changes only bits of invalid way-1 words that nothing reads, so no test
  can catch it (see [the record](runs/2026-12-24-repeatable-build.rst)), and
  `make prove-mutant-30`, which CI runs, proves that the lane's ports and SRAM pins do
  not see it. The two other
  survivors of release 1.0 are caught by the test_control and registers runs.
- The same inputs at the same thread count gave a partition that differs from
  route-9's after detailed routing. The cause is found and removed in release 1.0.1:
  the chain stage deleted its spare tie cells in an order that changed from run to run.
- The top's shift IR figures and every SRAM figure are estimates (see the integration
  notes).

The figures of this README come from the runs of the commits named at its top.
