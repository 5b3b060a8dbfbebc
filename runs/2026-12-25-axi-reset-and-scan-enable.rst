==========================================================
AXI-domain reset, scan enable timing and the capture mask
==========================================================

Three faults of release 1.0's top, mended in one change: the AXI readies and valids
stayed live into an AXI-domain reset, no mode timed scan_en, and the capture-mask
exception gave the wrong clock as its reason. The RTL change (commit c102c79) is the
only one since the freeze at 23f2f41.

AXI-domain reset
================

fqa_sync is two plain flops, so arst rose two aclk edges after axi_rst_n fell, and
fqa_regfile cleared s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
s_axi_rvalid on the third edge. A master that is not reset took a response for a
request that the reset drops, or had an address accepted and then lost.

The new testbench run axi_reset_outputs accepts a read of INFO, TEST_CONTROL, a ROUND
or a COUNT word, lets axi_rst_n fall 0 to 6 clk cycles later with bready and rready
low or high, and samples all five outputs at every aclk edge of the reset and the
first three after it. On release 1.0's RTL (``signoff run --only design,bench``) it
failed::

   ERROR edge 506 (595.350 ns): s_axi_awready s_axi_wready high at aclk edge 1 after axi_rst_n fell, read 0x0000, fall 0 clk cycles after its address, bready and rready low in reset
   ERROR edge 508 (597.702 ns): s_axi_awready s_axi_wready s_axi_rvalid high at aclk edge 2 after axi_rst_n fell, read 0x0000, fall 0 clk cycles after its address, bready and rready low in reset
   BENCH FAIL: 20 errors

The AXI domain's synchronizer is now fqa_reset_sync, whose two flops axi_rst_n clears
directly, and the five outputs are gated with its output in fqa_regfile. The reset
is asserted as axi_rst_n falls and released at the second aclk edge after it rises,
and the readies rise at the third edge at the earliest. The clk domain's reset is
unchanged. The two flops have an asynchronous reset (DFFASRHQNx1) and are kept out
of the chains. The reset ports' max delay now ends at registers, so that the path
from axi_rst_n to the AXI outputs keeps their 1,100 ps budget.

With the change every bench run passed, coverage read 100% of lines and 99.6% of
branches, and 30 of 30 and 20 of 20 mutants were caught. The first draw on the new RTL
left one mutant alive, the synchronizer's first stage without its reset, which
releases one edge early. The run then checked only two edges after the release, and
now checks three. The four-state check still finds no unknown control output from
cycle 8.

The run's known limits: only reads are dropped, so bvalid is only ever seen low; 6 of
its 56 cases have rvalid waiting when axi_rst_n falls (INFO with the longer delays),
since the other reads take longer to answer; rready is always low until the fall; and
the outputs are sampled a quarter clk period before each aclk edge, so no glitch
between edges is checked.

Scan enable
===========

Both modes held scan_en by case analysis, so neither sign-off nor the flow timed it.
Shift now leaves it free, with the scan ports' 4 ns and zero minimum against each
phase's reference at that phase's SE pins and capture gate. The phase exceptions keep
each delay to its own phase, and four new false paths cut each capture gate from the
other phases' delays. A 4 ns window after one scan_clk edge cannot clear all four
phases, whose edges lie a quarter period apart, so the test program changes scan_en
only in a scan_clk period without a rising edge (the specification, section Scan
enable).

The partition's shift constraints on the global-route database of its first build on
this change (estimated wires, with route-13's flow) found the SE pins nearest the port
8 ps short of hold at FF::

   min: 1585 ends, worst -7.962
   Endpoint: u_lane0.dec_data[18]$_DFF_P_ ... SE
   -8.0   slack (VIOLATED)

The flow's hold repairs then gave scan_en the zero minimum as well (commit 629d3a0),
and the next global route read +19.1 ps there. That build, route-20, repaired the SE
pins with hold buffers at the flops. Its database parted from route-13 at the tree's
hold stage (the chain and tree databases were still byte-equal to route-13's), it
routed in 41 minutes and read setup -24.9 ps before its post-route repair, and it
stopped at final_fast::

   figure eco_setup_before_ps -24.9
   figure eco_nets_rerouted 21413
   figure eco_setup_ps 10.9
   figure eco_hold_ps 3.2
   figure final_wns_ps 10.4
   check hold at FF (ps) 4.5, limit >= 6
   Error: final_fast.tcl, 25 stage final_fast failed: hold at FF (ps) 4.5 against >= 6

Its worst hold path runs from bcast_value[1] to lane_bcast_value[1], as in earlier
builds. Route-13 had read +12.4 ps and +9.4 ps at the same stages. The scan stage now
puts two buffers between each level's scan_en port and its SE pins (commit 946be2e),
which delay every pin alike, so that the repair finds little to mend there. The
global placement's design repair replaced the second of them when it buffered the
fanout, and the tree's hold repair added two hold buffers at the root. Route-21, the
partition built so from its scan stage, read at global route (estimated wires, FF)
+17.2 ps of shift hold at the SE pins, and::

   figure cts_hold_fast_before_ps -19.6      (route-20: -15.9)
   figure global_route_wns_before_ps -25.2   (route-20: -38.4)
   figure global_route_wns_ps 4.1            (route-20: 0.5)
   figure eco_setup_before_ps 6.3            (route-20: -24.9)
   figure eco_hold_before_ps 0.9             (route-20: 1.5)
   figure final_wns_ps 14.3                  (route-20: 10.4)

It then stopped at its final stage on slew at SS::

   u_lane1.g_round_copy[28].u_gate.u_cell/SE  320.00  322.46   -2.46 (VIOLATED)
   Error: final.tcl, 56 stage final failed: slew violations at SS 26 against <= 0

These are the clock gates' SE pins on the test_mode tree of lane 1. The partition's
post-route stage repaired setup and hold but not slew, which only the top's did. It
now checks slew on extracted wires at every level and fails on a violation (commit
ac58f46). Route-22 ran that stage on route-21's routed database and read::

   figure eco_slew_violations_before 0

so the slews passed the limit only once the stage had routed every wire again, and a
repair that waited for a violation would not have run. Route-22 was stopped there.
The stage now repairs slew, 30% under the limit, whenever it routes again (commit
02e7ad1). Route-23 ran it on route-21's routed database, and the partition then passed
every stage check::

   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 18 nets.
   figure eco_nets_rerouted 22148
   figure eco_drc_violations 0
   figure eco_setup_ps 15.9
   figure eco_hold_ps 9.5
   figure eco_slew_violations 0
   figure final_wns_ps 17.4
   figure final_hold_fast_ps 9.5

.. list-table:: The partition's stage figures (ps)
   :header-rows: 1

   * - figure
     - route-13
     - route-20
     - route-21
     - route-23
   * - setup at SS, final stage
     - +12.4
     - +10.4
     - +14.3
     - +17.4
   * - hold at FF, final_fast stage
     - +9.4
     - +4.5 (stop)
     - not reached
     - +9.5
   * - slew violations at SS, final stage
     - 0
     - 0
     - 26 (stop)
     - 0

signoff-34, the whole sign-off run on route-23 with ``--record``, timed both modes
with the new constraints: setup +17.4 ps at SS and hold +9.5 ps at FF in func and in
shift, shift setup +3,899 ps at SS, and the slack, electrical, clocks, sdc,
constrained and exceptions checks passed. It failed where it read the routed netlist:
the scan stage had named each scan_en port buffer's output net after the buffer, so
the netlist declared scan_enable_delay_0 as a wire and a cell::

   ERROR equiv  ... final.v:90640: ERROR: Cannot add cell `\scan_enable_delay_0' because a signal with the same name was already created
   FAIL  parasitics  fail SS: 1 of 22944 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_delay_0

and rtl, structure, crossings, equiv, power, ir and gatesim could not run. The run
ended SIGNOFF FAIL with 20 checks passed (mutants, bench, coverage, drc and lvs
among them) and a cell area of 3,372.5 um2. The nets now have names of their own
(commit d307c6a), which reruns the partition from its scan stage. runs/signoff.csv was
not renewed from this run.

Not done
========

The top has not been laid out on this change, so its sign-off, the func timing
report's paths from the capture mask, scan_en's timing at the top and flat timing's
scan_en figures are still to come. No simulation drives scan_en in a scan_clk period
without a rising edge.

Flat timing now reports, for each phase, the worst setup and hold of scan_en at the
SE pins and at the capture gate, the number of SE pins, and the spread of scan_en's
arrival over the phase's pins, and fails if a scan flop's SE pin has no hold check. A
new bad case, the shift constraints with scan_en held at 1, must fail it.

Capture mask
============

The mask register is clocked by clk through the test control gate, not by aclk. The
exception's reason now says so, and its bound is one clk period (1,176 ps) of a signal
that is static wherever scan_clk samples it.
