================================
Top fix stage on route-9
================================

signoff-12 read the top's route-9 (commit ca2cd2d) with the shift constraints' virtual
clock. It passes 27 checks, sdc included, and leaves two open: shift hold at SS and
clock slew at TT. Flat timing misses func hold at FF on partition 0's descriptor
inputs. A scripted stage on the routed database (`flow/fqa_top/fix.tcl`, `make fix`)
now repairs these between the post-route stage and the hand-off. This record gives
the causes, the stage and the figures.

Clock slew at TT
================

Both extractions agree on the slew (72.047 ps at
`u_counters.counter_read_data[33]$_DFFE_PP_/CLK` in the flow's timer and in sign-off).
The leaf `clknet_leaf_37_top_clk_regs` drives 30 registers in two groups 14.4 um apart.
Its BUFx12 stands by the western group, and the eastern 11 registers were reached over
28 um of M2 and 48 um of M3:

::

   clkbuf_leaf_37_top_clk_regs/Y                        slew 23.1 ps
   u_counters.gen_lane[0].u_lane.total[0]$_DFF_P_/CLK   slew 24.8 ps   (west)
   u_counters.counter_read_data[33]$_DFFE_PP_/CLK       slew 72.0 ps   (east)

The stage splits every leaf with a register clock pin over 55 ps at TT at the widest
gap between its registers in x. The far group gets a buffer of the leaf's own master
on the leaf's parent net, at its centroid, so that its depth stays the same. Two
leaves were split (11 and 3 registers). Sign-off's clocks check passes afterwards, and
the flow's worst register clock slew at TT is 38.6 ps.

Shift hold at the partitions' scan inputs
=========================================

The top's flow repairs hold in func mode, where a scan input is timed against the top's
own registers. In shift, phases 1 to 3 have no register at the top, so the shift
constraints time the partitions' scan inputs from the partition's clock pin, and the
partition's own latency then enters the hold check. The stage times these inputs from
the partition's clock pin on clk too. With the reference pin on both sides of the
check, this gives the same check as the phase, with the same uncertainty and derates,
and it read -88.5 ps at SS against sign-off's -93.4 ps on partition 1. The repair,
with test_mode at 0 so that only clk reaches the partitions, took those 9 endpoints
clear. Partition 2's scan inputs, on an inverted phase, read up to 14 ps better in the
stage than in sign-off once routed, and 2 of them still miss.

Descriptor hold in flat timing
==============================

Flat timing takes the port reference from every register of the block, 16.0 ps earlier
at FF than the top's own registers. The stage keeps the hold of the inputs on clk
stricter by 20 ps. Partition 0's descriptor inputs now pass flat timing, but partition
3's miss by 11.0 ps: its registers are clocked 53 ps after the reference register, and
the views do not show it. The boundary comparison of the views against flat timing is
open for the same reason.

Routing
=======

A first run routed only the nets that the repairs changed. The router was given the
unchanged wires as they stood and guides from the database, found 887 nets broken and
stopped with a segmentation fault. The stage now global-routes every net again, removes
every signal wire and routes the whole top, as the post-route stage does. That took
about 25 minutes on 8 threads and ended with 0 violations.

Runs
====

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 (signoff-12)
     - fix-1
     - fix-2 (not kept)
   * - setup at SS, sign-off (ps)
     - +61.9
     - +38.2
     - +17.0
   * - shift hold at SS, sign-off (ps)
     - -93.4 (9 endpoints)
     - -17.6 (2)
     - -27.6 (2), TT -1.4
   * - clock slew at TT (ps)
     - 72.0
     - 34.3 (signoff-13)
     - 38.2 (flow)
   * - flat func hold at FF (ps)
     - -8.4
     - -11.0
     - not run
   * - flat shift hold at SS (ps)
     - +24.2
     - +26.8
     - not run
   * - hold buffers added
     - 
     - 163
     - 499
   * - router violations
     - 0
     - 0
     - 0

fix-2 kept the clk inputs' hold 35 ps stricter and the scan inputs 20 ps stricter. It
added three times the buffers, lost 21 ps of setup and made the shift miss worse, so
the equivalent check does not describe partition 2's inverted phase well enough to be
tightened blindly. fix-1's settings stand in the committed stage, and fix-1's database
is the one signed as signoff-13 (commit 841687e): SIGNOFF OPEN with 28 checks passed,
clocks, sdc, DRC and LVS among them, and slack open on the 2 shift hold misses alone.
Func timing passes at every corner (setup +38.2 ps at SS, hold +8.3 ps at FF).

Timed scan shift of the block
=============================

The testbench drove and strobed every chain at fixed times after scan_clk. With the
reset tap at SS, partition 1's phase reaches its clock pin about 4.4 ns after scan_clk
and its scan outputs change 5.0 to 5.1 ns after it, just past the 5 ns strobe, and
partition 3's outputs came after the next edge. It now drives each chain's scan input
4 ns after its own phase's edge and strobes the scan output 4 ns before the next one,
which are the shift constraints' port delays, and it fails if a chain is not driven and
strobed once in every cycle. On fix-1's netlists, with all 343,636 interconnect delays
annotated:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - partition clock pins u_pair0 to u_pair3 (ps after scan_clk)
   * - top, SS
     - PASS, 42 chains
     - 248.2, 4441.6, 5433.7, 9714.0 (equal to OpenSTA)
   * - top, FF
     - PASS, 42 chains
     - 137.6, 2027.5, 5263.4, 7176.4 (OpenSTA 136.8, 2024.3, 5262.6, 7164.3)
   * - top, SS, earlier testbench
     - FAIL, chains 8 to 15 and 24 to 31
     - as above
   * - partition, SS, one flop a quarter period late
     - FAIL, as it must
     - 

Only the reset tap (tap 3) was simulated.

Not done
========

- The cause of partition 2's difference between the stage's check and sign-off's
  shift check was not found.
- The views' gap against flat timing was not explained, so flat func hold at FF stays
  listed.
