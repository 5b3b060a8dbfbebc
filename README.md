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

The RTL and constraints of this commit carry two changes after the RTL freeze. The
AXI domain's reset is asserted as axi_rst_n falls, so that the AXI readies and valids
are low at every aclk edge of the reset (review row C18), and the test control gate
opens only for a reset or a TEST_CONTROL write, so that func mode times the
capture-mask registers (C20). Shift times scan_en as a scan port at both levels (C19),
and the capture-mask exception states its own clock and bound. The path from
axi_rst_n through the AXI reset synchronizer's clear to the AXI readies and valids is
timed by flat timing with OpenSTA's clear arcs turned on. The top was laid out on
commit 506417c (route-25, from synthesis on route-24's partition), and one `make
signoff SIGNOFF_FLAGS=--record` of commit b44006f in the project folder, which changes
no stage input, ran every step on those databases: signoff-38 (partition) gave SIGNOFF
PASS with 28 checks passed, setup +11.8 ps at SS and hold +7.6 ps at FF, signoff-39
(top) gave SIGNOFF PASS with 29 checks passed, setup +7.2 ps at SS and hold +7.2 ps at
FF, and every project step passed. Both levels are signed off on this change.

The changes and their runs are recorded in
[runs/2026-12-25-axi-reset-and-scan-enable.rst](runs/2026-12-25-axi-reset-and-scan-enable.rst),
[runs/2026-12-26-axi-reset-and-scan-enable-signoff.rst](runs/2026-12-26-axi-reset-and-scan-enable-signoff.rst)
[runs/2026-12-26-capture-mask-clock.rst](runs/2026-12-26-capture-mask-clock.rst) and
[runs/2026-12-26-route-25-signoff.rst](runs/2026-12-26-route-25-signoff.rst).
Rows of the table below that name route-24, route-25, signoff-35, signoff-38 or
signoff-39 come from those runs. The others come from the runs that they name, on the
RTL and constraints before the changes.

Release 1.0 is commit 8e5e7d9, the frozen RTL of commit 23f2f41. One `make signoff` of
it from a clean checkout gave SIGNOFF PASS at both levels (signoff-17 and signoff-18)
and passed every project check, and `signoff run --release` passed at both levels
(signoff-19 and signoff-20); see the [record](runs/2026-12-24-clean-signoff.rst). A
second build of the same commit did not repeat it at the top
([record](runs/2026-12-24-repeatable-build.rst)). The flow has since been made to
repeat itself up to the top's last repair stage, whose hold round still does not
repeat (see Open items), and no later release has been made.

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| clock | 1.176 ns at SS, 35 ps setup and 10 ps hold uncertainty, 5% OCV | partition: setup +11.8 ps at SS and hold +7.6 ps at FF in func and shift, shift setup +3,895 ps at SS (scan_en to an SE pin); top: func setup +7.2 ps at SS, hold +7.2 ps at FF in func and +8.6 ps in shift, shift setup +408.3 ps at SS (rst_n to its synchronizer); flat timing: func setup +11.1 ps at SS, func hold +0.8 ps at FF (desc_valid[1] into partition 0), shift hold +7.6 ps at FF | signoff-38 (partition, route-24), signoff-39 (top, route-25), make flat-timing (route-25) | met |
| throughput | 1 decision per cycle per lane | 1.0 in every lane (workload run) | signoff-38 and signoff-39 (bench) | met on RTL |
| admission latency | at most 7 cycles | 6 cycles (decision at the port from edge a+5) | testbench, every run | met on RTL |
| round broadcast | all eight copies within 5 cycles | written at edge 5 after the report's acceptance | testbench, drain run | met on RTL |
| cells | about 98,000 (21,000 a partition, 14,000 top) | this commit: 19,489 synthesized a partition and 26,694 top, 104,650 in all; placed 22,366 a partition (route-24) and 31,736 top (route-25), 121,200 in all | synthesis, make check-routed | recorded |
| SRAM macros | 48 | 48 (WAYS 4) | synthesis | met |
| SLVT share | at most 25% of cells | 10.6% (partition, route-24), 7.6% (top, route-25), routed | make check-routed | met |
| partition utilization | 53% | 52.95% of the core, routed (signoff-38) | signoff-38 | met |
| channels | at most 10 um | 8.64 um | floorplan | met |
| outline | 5:1 strip; at most 11,660 um2 (partition) and 67,500 um2 (top) | partition 116.64 x 99.90 um, 11,652 um2 (signoff-38); top 584.064 x 115.56 um (5.05:1), 67,494 um2 (signoff-39) | signoff | met |
| routing layers | partitions M1-M6, top M1-M7, M8-M9 grid only | partition within M2-M6, 0 router violations (signoff-38); top within M2-M7, 0 router violations (signoff-39) | signoff | met |
| static IR drop | 3% at 1.25 times the heavier load | sign-off's own check, func workload at 1x: partition 0.31% (VDD) / 0.28% (VSS) against its 0.6% share, top 0.78% / 0.77% against its 1.8% share; fed from the bumps at 1x: partition func 0.31% / 0.29% (29.2 mW) and shift 0.04% / 0.04% (2.7 mW), top func 1.32% / 1.31% (134.4 mW) and shift 0.14% / 0.21% (14.4 mW); the block, levels added at 1.25 times the heavier (func) load of each: 2.03% / 2.00% against 3% | signoff-38, signoff-39, make ir-routed (route-25) | met (estimates: SRAM power from the specification) |
| port budgets | 530 ps, 590 ps, 470 ps, 1,100 ps, 4 ns | sign-off's sdc check passes at both levels (signoff-38, signoff-39); axi_rst_n through the AXI reset synchronizer's clear to the AXI readies and valids: +949.2 ps (s_axi_wready) or more at SS in flat timing; scan_en is timed in shift against the phase of every SE pin and capture gate that it reaches: worst setup +3,895 ps at SS in the partition, +4,259.6 ps at SS to the top's SE pins and +5,268.1 ps to a capture gate, hold +28.7 ps at FF at the top; flat timing per phase at SS: setup to SE pins +3,295.0 to +3,647.0 ps, hold +89.6 to +515.9 ps, arrival spread 2,165.2 ps (p0), 6,296.3 ps (p1), 2,424.9 ps (p2) and 6,599.4 ps (p3) | signoff-38, signoff-39, make flat-timing (route-25) | met |
| hold, lockup latches, hold buffers, chain balance | both modes and corners, under 8%, within 10% | hold +7.6 ps (partition) at FF in both modes (signoff-38); top +7.2 ps in func and +8.6 ps in shift at FF (signoff-39); hold buffers 4.7% (partition) and 5.4% (top), the block's 42 chains of 454 to 455 flops, 0.2% off the mean (route-25); no chain crosses a phase, so no lockup latch | signoff, make check-routed | met |
| scan shift | every chain shifts | the block's 42 chains and the partition's 8 shift a random pattern with random functional inputs, each driven and strobed against its own phase, without delays and with the routed netlists' cell and wire delays at SS and FF; a tied scan input and a flop clocked a quarter period late fail as they must | make scan-shift and make scan-shift-timed (route-24 partition, route-25 top) | met |
| pins | descriptors north over their lanes, decisions and drain south, clk south middle, AXI and scan west | every group on its edge and lane in the top's abstract, 1,123 pins | make check-pins (route-25) | met |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | partition: 100% lines and branches, 29 of 30 and 20 of 20 mutants (signoff-38); top: 100% lines and 99.18% branches, 30 of 30 and 20 of 20 mutants (signoff-39) | signoff | met |
| control outputs after reset | none unknown | none unknown from the eighth cycle (Icarus, four-state) | make check-fourstate (CI, commit b44006f) | met on RTL |

## Layout

| level | outline | SRAMs | picture |
|---|---|---|---|
| fqa_lane_pair | 116.64 x 99.90 um | 8 fakeregfile_128x64, 2 fakeregfile_64x64 | [routed](runs/pictures/fqa_lane_pair_routed.png) (route-24), [placed](runs/pictures/fqa_lane_pair_placed.png) (route-2) |
| fqa_top | 584.064 x 115.56 um | 8 fakeregfile_64x64, 4 fqa_lane_pair | [routed](runs/pictures/fqa_top_routed.png) (route-25), [pins](runs/pictures/fqa_top_pins.png) (route-25), [placed](runs/pictures/fqa_top_placed.png) (route-4, 601.344 um wide) |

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
| `make signoff` | both levels from a clean checkout to GDS and views, the whole `signoff` run of each, then the project's own checks below; the steps run side by side where their inputs allow (at most 4 at a time, `SIGNOFF_JOBS`), each into its own log in `build/signoff_steps/`, and the last lines list each step's verdict; `SIGNOFF_FLAGS=--record` makes both sign-off runs renew `runs/signoff.csv` (4 hours 15 minutes on 15 cores in the route-12 run, which built both levels, and 2 hours 6 minutes in the signoff-39 run, which rebuilt no stage) |
| `make gds views LEVEL=fqa_lane_pair` | a level through synthesis, floorplan, grid, scan, placement, chains, clock tree, routing, post-route repair, fill, GDS and the hand-off views (also `LEVEL=fqa_top`) |
| `make scan-shift` | shifts a random pattern through every chain of both routed netlists with the staggered phases (Icarus), and a broken chain that must fail |
| `make scan-shift-timed` | both levels' chains with the routed netlists' cell and wire delays from an SDF at SS and FF, and a flop clocked a quarter period late that must fail the partition (the top took about 85 minutes a corner beside other steps in the signoff-39 run; `scan-shift-timed-pair`, `scan-shift-timed-top-ss` and `scan-shift-timed-top-ff` run the parts alone) |
| `make flat-timing` | the whole block flat in OpenSTA, both netlists with their parasitics, func and shift at SS and FF; in func at SS also every path from a port through a register's asynchronous clear or preset to an output, against that output's budget, with OpenSTA's preset and clear arcs turned on; and bad SDCs that must fail |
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
failing test, and is recorded in `runs/`. Two have followed. Commit c102c79 asserts the
AXI-domain reset with axi_rst_n (fqa_reset_sync) and gates the AXI readies and valids
with it, for the failing testbench run axi_reset_outputs (review row C18). Commit
506417c opens the test control gate only for a clk-domain reset or a TEST_CONTROL
write, and never in test mode, for a timing report in which func mode timed no path of
the capture-mask registers (review row C20).

## Documents

- `doc/specification.rst`: the design as a reference manual, with the floorplan,
  clocking, power grid and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers and the outcome of concurrent requests.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the faults found in review and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Every item that a check misses stands in `signoff/pending` with its figure and cause,
the command's checks as `LEVEL:check` and the project's own checks by name. None
stands: both levels pass. Left open, without a failing check:

- Flat timing reads the top's func hold at FF at +0.8 ps, at desc_valid[1] into
  partition 0's lane 1 (route-25), where sign-off, on the partition's timing views,
  reads +7.2 ps at the worst input. Both pass; the margin of the flat figure is thin.
- The top's last repair stage times both corners in one session and read hold at FF
  at -11.9 ps after its hold round, where the final stage, timing each corner alone as
  sign-off does, read +7.2 ps. The difference was not traced.
- With the test control gate clocking its registers only for a reset or a write, the
  register's hold branch in the RTL (the `else` of `if (test_write)`) cannot be
  reached, and branch coverage at the top is 99.18% (242 of 244).
- A single 4 ns window after one scan_clk edge cannot clear all four phases, so
  scan_en may change only in a scan_clk period without a rising edge (the
  specification, section Scan enable). The per-phase checks cover that window by the
  reasoning given there. No simulation or tester pattern exercises it.
- With scan_en free in shift, sign-off's crossing check searches every functional path
  into each phase. The top's configuration lists those paths as static in shift, with
  the reason that they are captured only in a capture cycle, on one phase, more than a
  scan_clk period after the last shift edge. The check takes that entry on its reason
  and does not verify it.
- The scan stage puts two buffers at each level's scan_en port, and the global
  placement's design repair replaces the second when it buffers the fanout.
- Route-24's partition came out of its post-route stage unlike route-23's (final setup
  +11.8 against +17.4 ps, hold at FF +7.6 against +9.5 ps), though their placement, tree
  and global route were the same and only two net names at the scan_en port differed.
  The cause was not looked for.
- Release 1.0 is not rebuilt by its own commit. The top's last repair stage destroys the
  wires of unchanged nets in its hold repair (51 on route-25), a different set from run
  to run, so its hold round does not repeat ([record](runs/2026-12-25-top-fix-repeat.rst)). Rerouting
  the worst paths of the repaired endpoints did not cover those nets, and taking every
  wire off its net during the repairs changed the repairs' timing (324 hold buffers
  against 109). Neither is in the flow.
- The fix stage checks shift hold at SS only. Sign-off read the top's shift hold at FF
  at +8.6 ps on route-25 (signoff-37). On route-18 it read +5.9 ps (signoff-31), under
  the 6 ps that the flow's targets set for func.
- The top's two global-route databases of route-13 and route-13b differ in bytes,
  though their DEFs, guides and pin access are equal and so is the routed database that
  follows. The difference is not found.
- The cause of route-12b's M6 short is likely, not proven: the database was not kept.
- One mutant of the partition's draw survives: lane 1's way_write_mask[1] stuck at 1.
  It changes only bits of invalid way-1 words that nothing reads, so no test can catch
  it ([record](runs/2026-12-24-repeatable-build.rst)), and `make prove-mutant-30`, which
  CI runs, proves that the lane's ports and SRAM pins do not see it.
- The top's shift IR figures and every SRAM figure are estimates (see the integration
  notes).

The figures of this README come from the runs of the commits named at its top.
