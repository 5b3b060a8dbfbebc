================================
First whole sign-off of the top
================================

``signoff run signoff/fqa_top.toml`` on the top's route-1 database and GDS, with the
partition's views and its signoff-2 report. Verdict: SIGNOFF FAIL, 23 checks passed;
structure, crossings, slack, clocks, electrical and record failed, levels open. The
run took 21 minutes, drc 17 of them. Then ``--only slack,structure,crossings,
exceptions,constrained,sdc,electrical --out build/signoff/top_fix`` on the same layout
with the configuration and shift SDC changes below.

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - after the changes
   * - lock, size, design, bench, coverage, mutants, equiv, rtl, gatesim
     - pass
     -
   * - placement, grid, macros, routing, parasitics, corners, power, lvs, ir
     - pass
     -
   * - structure
     - fail: 26 unread inputs and 2 constant outputs not listed
     - pass
   * - crossings
     - fail: 773 crossings between clk and aclk, and from the test-control register
       to the capture gates, not listed
     - pass
   * - slack
     - fail in shift: setup -2,361 ps and hold -5,949 ps at SS on functional paths
       between phases
     - fail in shift: hold -581 ps at SS, -381 ps at FF, on descriptor inputs into
       partitions 1 to 3
   * - electrical
     - fail: 316 ports without a buffer, slew at 8 pins
     - fail: the same
   * - clocks
     - fail: clock slew 60.2 ps at TT against 60 ps at 2 of 4,558 clock pins
     -
   * - drc, exceptions, constrained, sdc, goals
     - pass
     -
   * - levels
     - open: the partition's report says OPEN (its ir row)
     -
   * - record
     - error: no row for fqa_top in runs/signoff.csv yet
     -

A second whole run with these changes and ``--record`` (the top's figures in
runs/signoff.csv) gave SIGNOFF FAIL with 25 checks passed: clocks failed because its
pending row was added after the run had read the list, and slack, electrical and
levels stayed open. Its figures: setup +8.1 ps at SS in func, hold -581 ps in shift,
cell area 4,341.2 um2, power 360.8 mW at the workload, 21,816 timed endpoints.

Changes after the whole run, which need no new layout:

- ``related_clocks = [["aclk", "clk"]]``, since aclk is clk divided by two outside the
  block with aligned rising edges.
- The allowed unread inputs (the two low address bits, the protection inputs and the
  upper half of the write data, since every register is 16 bits wide at a word
  address) and constant outputs (bit 0 of the responses, which are OKAY or SLVERR).
- A static crossing for the capture mask and the tap select, written with test_mode
  at 0 and frozen while it is 1.
- False paths between different phases in the shift SDC: no chain passes from one
  phase to another, so every such path is functional and shift never captures it.

The tool's lines for what remains::

    fail hold/shift/SS: -0.58095 ns (at least 0), desc_data[438] to u_pair3/desc_data[54]
    fail port_buffers: 316 ports meet logic with no buffer or pad between: dec_data[0], ...
    fail slew/func/SS: 8 pins over; worst u_clock_control.g_pair[0].u_pair_mux.u_cell/B1 0.4902 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_event_channel.tap_queue[45]$_DFF_P_/D 0.3935 ns (at most 0.32)

Causes, each to be fixed in the next layout run:

- Shift hold of the descriptor inputs: the shift SDC times a lane's ports against its
  partition's phase at that phase's mean register arrival, but the top has no
  register on p1 to p3, so the reference carries no latency while the partition's
  pins see the whole tree. The ports of partitions 1 to 3 need a reference at their
  partition's clock pin plus its own latency.
- Port buffers: the chain stage inserted 598 input and 466 output buffers
  (``RSZ-0028``), yet 316 decision and ready outputs meet the partitions' pins directly
  in the final netlist. The likely cause is the unbuffer move of the later
  repair_timing runs, which takes a buffer between two pins out where it saves delay;
  the port buffers need dont_touch once inserted. Not yet confirmed.
- Slew: the phase p0 reaches the clk and pair-0 muxes over a long unbuffered wire,
  since those mux pins were held out of the tree builder and joined after it;
  repair_clock_nets did not buffer that net. One long data wire in the south channel
  (the event channel's queue tap) misses at every corner.

The project's own checks on the same databases:

- ``make check-routed``: top SLVT 8.4% of 32,869 cells, channels 8.64 um, 42 chains of
  454 to 456 flops (0.4% off the mean), hold buffers 8.5% of 4,341.2 um2 (fail, under
  8% required). The 18 ps hold margin of the top's clock tree stage put 4,036 hold
  buffers on scan paths at FF.
- ``make scan-shift``: all 42 chains of the block shift with the staggered phases
  (PASS); the broken partition chain fails as it must.
- ``make ir-routed``: top 1.30% (VDD) and 1.42% (VSS) in func at 197.1 mW, partition 1.25% in func and
  0.11% in shift, all in the project's own grid model. The top's shift run crashed in
  OpenSTA (Signal 11 in ``sta::Power::findActivity`` during report_power with the
  shift SDC), so the combined figure fails as a check that cannot run.
- ``make flat-timing``: fails in every run. Func at SS: setup -100.5 ps, from
  scan_in[28] across the die to partition 3's first scan flop, against the 530 ps input
  budget that the configuration gives scan ports in func mode (the same budget leaves
  the top alone +2.6 ps in the flow, which times the partition as its view). Shift:
  hold -109.0 ps at SS and -73.9 ps at FF. Each run also finds 26 drivers with loads
  but without parasitics, not yet traced. The bad SDC case fails as it must.
