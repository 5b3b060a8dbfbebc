======================================================
Route-25 and signoff-36/37 on the capture mask's clock
======================================================

The func sign-off of route-24 timed no path of the capture-mask registers (record
`route-24 and signoff-35 <2026-12-26-axi-reset-and-scan-enable-signoff.rst>`__,
section Capture mask in func mode). Commit 506417c mends the cause in the RTL, and one
``make signoff SIGNOFF_FLAGS=--record`` of it lays out the top again from synthesis on
route-24's partition (route-25) and signs off both levels.

The change
==========

The test control gate (u_regfile.u_test_gate, an ICGx1) had the enable !test_mode.
Func mode holds test_mode at 0, so the enable was a constant 1, and OpenSTA then passes
no rising edge through the gate. Its enable is now::

   !test_mode && (rst || test_write)

so the gate opens for a clk-domain reset or a TEST_CONTROL write and never while
test_mode is 1. The registers take the same values at the same edges as before: they
reset while rst is high, load write_data on a write and otherwise hold, and test mode
freezes them. In func mode the enable is no longer a constant, so clk reaches the
registers. The registers behind the gate stay out of the chains by the gate's name, as
before.

The constraints check of the flow had listed the capture gates' enables as untimed
endpoints for this reason. That entry is gone, and the check passes on route-25's
floorplan database in both modes (``scripts/check_constraints.tcl``: func_names,
func_setup, shift_names and shift_setup, 0 items each).

With the func constraints as sign-off reads them, OpenSTA on the same floorplan
database (no wires, SS) timed::

   capture_mask[0]/CLK -> g_phase[0].u_capture_gate/ENA   +1,024.5 ps against the 1,176 ps bound
   write_address[10]   -> capture_mask[0]/D, setup        +742.5 ps
   write_data[4]       -> capture_mask[0]/D, hold         +61.3 ps
   write_address[10]   -> u_test_gate/ENA, gating check   +696.4 ps

where route-24 gave "No paths found" for the first and no constrained path into the
registers.

The top's sign-off checks of function on this commit (``signoff run --only
lock,design,bench,coverage,mutants``) passed: 16 of 16 bench items, 100% of lines and
99.18% of branches, 30 of 30 and 20 of 20 mutants. The branch that is not covered and
is new is the hold of the test control register (``else`` of ``if (test_write)`` in
fqa_regfile), which the gate now makes unreachable: the register is clocked only for a
reset or a write. CI on the commit gave "ci: 8 passed, 0 failed".

Partition
=========

The partition's inputs are unchanged, so the run rebuilt none of its stages and signed
off route-24's database again: signoff-36 gave SIGNOFF PASS with 28 checks passed and
the figures of signoff-35 (setup +11.8 ps at SS, hold +7.6 ps at FF, in func and
shift). scan-shift-timed-pair passed.

Top
===

Route-25 is the top built from synthesis of commit 506417c at 8 threads, on route-24's
partition views. Figures of its stages, from the stage logs (setup at SS, hold at the
corner named):

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 26,694 cells, 4,558 flops, 133 clock gates, SLVT 13.9%
   * - tree
     - setup +17.3 ps; hold +10.1 ps at SS, +9.9 ps at FF (-27.4 ps before repair)
   * - global route
     - setup -11.2 ps before repair, -10.5 ps after (TNS -18.8 ps); hold +16.3 ps at SS,
       +2.6 ps at FF
   * - detailed route
     - 0 router violations
   * - post-route
     - before: setup -5.7 ps, hold +2.5 ps, 7 slew violations, so every net (32,451)
       was routed again; after: setup +10.5 ps, hold +3.9 ps, 0 slew violations, 0
       router violations
   * - last repair, repair round
     - before: setup +11.2 ps at SS, hold -47.9 ps at SS and -36.8 ps at FF after the
       clock leaves were split; 302 cells added, 1,124 nets routed, 0 router
       violations; after it on routed wires: setup +16.6 ps, hold +27.6 ps at SS and
       -12.0 ps at FF
   * - last repair, hold round
     - 131 cells added, 671 nets routed, among them 51 unchanged nets that had lost
       their wires (the first: desc_data[66]); 0 router violations, 0 nets without
       wires; after it: setup +9.7 ps, hold +27.6 ps at SS, shift hold +31.4 ps at SS,
       register clock slew 52.3 ps at TT
   * - final (each corner timed alone)
     - setup +7.2 ps at SS, hold +7.2 ps at FF, 0 slew and capacitance violations
       (targets 6 ps)

The last repair stage times both corners in one session, and its hold at FF after the
hold round (-11.9 ps) is not the final stage's, which times each corner in a session of
its own as sign-off does (+7.2 ps). The stage targets bind the final stage's figure.
The difference was not traced in this run.

Sign-off
========

signoff-37 (top, route-25's final database) gave SIGNOFF PASS with 29 checks passed,
and ``--record`` wrote its figures to runs/signoff.csv: setup +7.2 ps at SS
(desc_valid[6] into partition 3), hold +7.2 ps at FF (desc_valid[0] into partition 0)
in func, and in shift setup +408.3 ps at SS (rst_n to its synchronizer) and hold
+8.6 ps at FF. Cell area 4,271.3 um2, 26,694 synthesized cells, power 135.2 mW (TT,
workload), IR drop 0.78% (VDD) and 0.77% (VSS) against the top's 1.8% share.
Coverage 100% of lines and 99.18% of branches, mutants 30 of 30 and 20 of 20.

The items of this change, read from signoff-37's own reports (timing/MODE/CORNER/sta.tsv):

- Capture mask, func at SS: the paths from capture_mask[k]/CLK to phase k's capture
  gate enable have +1,005.8 to +1,009.6 ps against the 1,176 ps bound; the registers'
  D pins have setup +557.8 ps (from write_address[10]) and hold +79.6 ps at SS; at FF
  setup +848.7 ps and hold +17.4 ps (from write_data[6]). Their clock pins are sinks of
  clk with 492.3 ps of latency at SS.
- scan_en, shift: worst setup +4,259.6 ps at SS to the top's SE pins
  (u_round_master.report_select[41]) and +5,268.1 ps to a capture gate's enable; hold
  +81.6 ps at SS and +28.7 ps at FF (u_regfile.write_busy).
- AXI outputs, func at SS: s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid
  and s_axi_rvalid meet their output budget from the AXI reset synchronizer's output
  register with +984.6 ps or more.

Sign-off times no path from the axi_rst_n pin through the synchronizer's asynchronous
clear to these outputs, since OpenSTA leaves the preset and clear arcs off by default.
A probe with OpenSTA on route-25's final database and SPEF, func constraints, SS, with
``set sta_preset_clear_arcs_enabled 1``, timed them against the outputs' 1,100 ps
budget in an aclk period: +949.1 ps (s_axi_wready, 267.9 ps from the pin) to +977.8 ps
(s_axi_bvalid). Without that setting it found no path. The probe is not part of any
check.

The steps of the same ``make signoff`` that are the project's own:

- flat timing (route-25): func setup +11.1 ps at SS, hold +0.8 ps at FF (desc_valid[1]
  into partition 0's lane 1); shift setup +403.1 ps at SS, hold +7.6 ps at FF; every
  bad case failed as it must. scan_en per phase at SS: setup to SE pins +3,295.0 (p3)
  to +3,647.0 ps (p0), hold +89.6 (p0) to +515.9 ps (p3), to the capture gates setup
  +5,015.3 ps or more and hold +547.6 ps or more, arrival spread 2,165.2 ps (p0),
  6,296.3 ps (p1), 2,424.9 ps (p2) and 6,599.4 ps (p3); at FF hold +34.8 ps or more
  and spread 1,316.4 to 3,506.5 ps; all 19,081 SE pins timed.
- boundary timing: no partition view reads more than 5 ps better than flat timing, at
  SS and FF, on 1,084 pins.
- phase arrivals at SS, TT and FF passed.
- check-routed: SLVT 7.6% of 31,736 cells (top), hold buffers 5.4% of the top's cell
  area, 42 chains of 454 to 455 flops.
- scan-shift: the 42 chains shift a random pattern, and a tied scan input fails as it
  must.

Not done
========

- The run's steps views-top (the top's timing views), check-pins (which reads them),
  scan-shift-timed-top-ss and scan-shift-timed-top-ff (the top's chains with route-25's
  delays, started at 11:07 and 11:11) and ir-routed (started 12:10) were still running
  when the work landed, and have no result.
- Sign-off does not time the path from axi_rst_n through the synchronizer's clear to
  the AXI outputs; only the probe above did.
- The difference between the last repair stage's hold at FF (-11.9 ps) and the final
  stage's (+7.2 ps) was not traced.
