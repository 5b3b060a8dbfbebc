=====================================
Partition views and the top's route-10
=====================================

The boundary comparison on route-9 found the partitions' timing views optimistic
against flat timing at most partition pins. This record gives the causes, the new views
(commit 2e42fa1), what they read on the top's fix-1 database, and route-10, the top
rebuilt on them.

Causes
======

The views are written by write_timing_model in one session a corner. Three of its
habits made them read better than the partition does:

- It sets the SDC's derates aside while it writes the input checks. Input hold read
  11 ps (FF) and 19.5 ps (SS) better than flat timing.
- It takes the input checks at the session's input slew, which was 0 ps, and writes
  no slew limit on the inputs. Input setup read 37 to 144 ps better on bcast_*, rst_n
  and scan_in, which the top drives over the south channel with slow edges. Sign-off
  saw no slew limit there, and partition 3's scan inputs had edges of 1.4 ns.
- It writes only the latest clock-to-output arc. Output hold read 10.8 ps (FF) and
  21.5 ps (SS) better.

Output setup agreed within 5 ps.

Fix
===

``flow/views.tcl`` now writes the model from the func constraints less their driving
cells and input delays. It then measures each input check again with the derates in
place, at input slews of 0, 50 and 100 ps, writes it over the model's value as a table
over the input slew, and gives every data input a 100 ps max_transition. Against the
old views, the checks at 100 ps are 48.5 ps (setup) and 17.7 ps (hold) larger at SS on
average, and 29.9 and 10.3 ps at FF. Hold is largest at a sharp edge (149.8 ps at 0 ps
against 122.2 ps at 100 ps on bcast_kind at SS), setup at the limit.

The first version wrote a single value, setup at 100 ps and hold at 0 ps (commit
2e42fa1). The top rebuilt on it read setup -190.1 ps at global route, on the
descriptor inputs, whose edges are about 20 ps, and stopped in the fast hold repair
(RSZ-3009 on a net from u_pair1/dec_data[61] into a held output buffer). The tables
(commit f88f280) give these inputs their real edge, and the top's hold repairs now
hold the nets whose only loads are held port buffers.

For the outputs, the view script reports the largest early derate that still covers
each output's earliest arrival, taken without derates: 0.907 at SS, 0.908 at TT and
0.911 at FF. The top's constraints derate the views' cell delays early by 0.90 in
place of the 0.95 that other cells get.

fix-1 on the new views
======================

Sign-off's slack and electrical checks on fix-1, with the single-value views
(assess_views) and the table views (assess_views2):

::

   single value
   fail slew/func/SS: 115 pins over; worst u_pair3/scan_in[6] 1.433 ns (at most 0.1)
   fail hold/func/FF: -0.001755 ns, desc_data[441] to u_pair3/desc_data[57]
   fail hold/shift/SS: -0.03581 ns, scan_in[20] to u_pair2/scan_in[4]
   figures: setup_slack_ns=0.002128
   tables
   fail slew/func/SS: 115 pins over; worst u_pair3/scan_in[6] 1.433 ns (at most 0.1)
   fail hold/func/FF: -0.0003 ns, desc_data[441] to u_pair3/desc_data[57]
   figures: setup_slack_ns=0.030448 hold_slack_ns=-0.0003

With the tables the shift hold at partition 2's scan inputs passes on fix-1, but only
because their 1.3 to 1.4 ns edges lie far beyond the table, where the check is
extrapolated. Those pins break the slew limit, and the figure stands only once they
meet it.

The boundary comparison on the same database, worst gap per group (view better than
flat timing is positive):

.. list-table::
   :header-rows: 1

   * - group
     - route-9, old views
     - fix-1, single values
     - fix-1, tables
   * - input hold, SS / FF (ps)
     - +19.5 / +11.0
     - +1.3 / +0.4
     - +4.4 / +2.1 on pins within the slew limit; up to +148.9 / +79.6 on pins
       beyond it (u_pair3/scan_in[6])
   * - input setup, SS / FF (ps)
     - up to +144
     - up to +85.8 / +51.9, on pins beyond the slew limit
     - -2.2 / +0.1 at worst
   * - output hold, SS / FF (ps)
     - +21.5 / +10.8
     - +3.1 / -0.3
     - +3.1 / -0.3
   * - output setup, SS / FF (ps)
     - within 5
     - +4.7 / +3.0
     - +4.7 / +3.0

Beyond the 100 ps limit the checks are extrapolated from the table, which makes hold
optimistic there, so the comparison passes only on a top that meets the limit.
Electrical sign-off fails on every such pin, so no optimistic check can pass unseen.
The top is rebuilt on the table views (route-10).

Shift hold at the partitions' scan inputs
=========================================

Sign-off times the scan inputs of partitions 1 to 3 on their phases, from the
partition's clock pin. Its path for scan_in[20] on fix-1 shows the clock
reconvergence credit stopping at the capture gate of phase 2, which leaves the five
buffers of the phase's line to partition 2 uncredited:

::

   5.1271 ^ u_clock_control.g_phase[2].u_capture_gate.u_cell/GCLK   (launch, early)
   5.4760 ^ u_pair2/clk                                              (capture, late)
  -0.0203   clock reconvergence pessimism

The fix stage repairs these inputs through a check on clk from the same pin, which
gets the credit all the way. It now runs ``flow/fqa_top/shift_hold.tcl`` on its own
database with the shift constraints and the slow corner alone, which read -35.8 ps on
fix-1 with the new views, as sign-off did, and makes each of the 24 scan inputs
stricter by what the check on clk reads better: 4.7, 13.6 and 20.8 ps on partitions 1
to 3. After routing it runs the script again and reports the result.

Route-10 so far
===============

Route-10 rebuilds the top on the table views (commits f88f280 and 0be0ef3). Its stages
up to global route read:

.. list-table::
   :header-rows: 1

   * - figure
     - route-10a (single values)
     - route-10
   * - setup after the tree, SS (ps)
     - +2.2
     - +27.2
   * - setup at global route before / after repair, SS (ps)
     - -190.1 / -86.0
     - -429.3 / -23.8
   * - hold at global route after repair, SS (ps)
     - -43.1
     - -3.2
   * - fast hold repair at global route
     - stopped (RSZ-3009)
     - stopped (RSZ-3009), then run again

The hold repair at FF stopped twice on a net from a partition's decision pin into a
held output buffer, where a hold miss at the output port (dec_data[158], -20.9 ps) can
only be mended ahead of the buffer. Holding the nets whose loads are all held (421)
did not cover it, since these nets also feed the decision counters. The top's hold
repairs now release the held buffers while they run, hold them again after, and fail
if one was taken out.

The setup misses left at global route are on the descriptor valid inputs of the
partitions (u_pair2/desc_valid[0] at -9.5 ps in the repair). The port's reference
register is clocked 563.7 ps after clk at SS, and the partition's clock pin 190.9 ps,
with its registers about 250 ps later. Most of the difference lies on the clk root's
long net to the register clock mux:

::

   129.1 ^ wire4976/Y (BUFx12f_ASAP7_75t_SL)              slew  19.4
   201.7 ^ u_clock_control.u_clk_mux.u_cell/A1            slew 218.7  (72.6 ps of wire)

Both nets of this stretch are clock nets with guides on M4 and M5. The one from
wire4976 (at x = 210 um, y = 31 um) runs about 150 um to the mux (x = 89 um) with
36 fF, where the phases get a clock buffer every 80 um. The placement's slew repair
buffered the clk root as a long wire (up to 151 um) before the tree, and the tree stage
balances the branches on the placement estimate of the clock wires, so the stretch
reads slower once routed. The top's clock branches now give the clk and aclk register
muxes such a line wherever their port's net runs farther than one spacing (80 um), as
the phases have, ahead of the balancing (commit f1297fa). Route-10 was stopped at the
tree stage's hold repair and started again from the tree with this change. Its routed
figures are not yet available.
