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
cells and input delays, with every data input at a 100 ps slew for setup and a sharp
edge for hold. It then measures each input check again with the derates in place and
writes it over the model's value, and gives every data input a 100 ps
max_transition. At SS the input checks grew by 48.5 ps (setup) and 17.7 ps (hold) on
average, at FF by 29.9 and 10.3 ps.

For the outputs, the view script reports the largest early derate that still covers
each output's earliest arrival, taken without derates: 0.907 at SS, 0.908 at TT and
0.911 at FF. The top's constraints derate the views' cell delays early by 0.90 in
place of the 0.95 that other cells get.

fix-1 on the new views
======================

Sign-off's slack and electrical checks on fix-1, with the new views (build folder
assess_views):

::

   fail slew/func/SS: 115 pins over; worst u_pair3/scan_in[6] 1.433 ns (at most 0.1)
   fail hold/func/FF: -0.001755 ns, desc_data[441] to u_pair3/desc_data[57]
   fail hold/shift/SS: -0.03581 ns, scan_in[20] to u_pair2/scan_in[4]
   figures: setup_slack_ns=0.002128

The boundary comparison on the same database, worst gap per group (view better than
flat timing is positive):

.. list-table::
   :header-rows: 1

   * - group
     - route-9, old views
     - fix-1, new views
   * - input hold, SS / FF (ps)
     - +19.5 / +11.0
     - +1.3 / +0.4
   * - input setup, SS / FF (ps)
     - up to +144
     - up to +85.8 / +51.9, at pins whose edges exceed the 100 ps limit
   * - output hold, SS / FF (ps)
     - +21.5 / +10.8
     - +3.1 / -0.3
   * - output setup, SS / FF (ps)
     - within 5
     - +4.7 / +3.0

The remaining input setup gaps sit on pins that break the new slew limit, where flat
timing sees the real edge and the view its 100 ps. A top that meets the limit closes
them, so the top is rebuilt on the new views.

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
