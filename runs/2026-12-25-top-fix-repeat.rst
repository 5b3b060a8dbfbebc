=====================================================
The top's fix stage: the same routes in every build
=====================================================

Route-15 and route-15b ran the top's fix stage of commit 54dde6c on equal eco databases
(5c9daebe). Every stage figure came out the same, but the hold round routed 157 nets in
one and 143 in the other, and the final routes of 23 of 33,281 nets differed. Route-15's
flat timing also failed func hold at FF by 2.7 ps on desc_valid[6] into u_pair3. This
record follows both through route-16 (two builds), route-16x and route-16y (two trials
that wrote each round's DEF) and route-17 (two builds of commit 09b4929).

Global route in each round
==========================

Each round of the stage ended its edits with ``global_route -end_incremental``, which
destroys and routes again the wires of the nets that it chooses, beyond the changed
nets (1,236 routed against 732 changed in route-15's repair round), and not the same
nets in two builds. Each round now runs a full ``global_route`` after its edits. It
writes guides for every net and destroys no wire: on route-16's fix database the count
of nets with two or more pins and no wires was 0 before and after it. Only the changed
nets then lose their wires before the detailed route.

Route-16 and route-16b ran this on the eco database of route-14 and route-15
(5c9daebe), in the two build folders side by side at 8 threads, with the flow of commit
6624370 and this change not yet committed (and a hold repair setup margin of 12 ps,
taken out again below). Their figures were equal, and the repair round routed exactly
the changed nets::

   figure fix_repair_cells_added 358
   figure fix_repair_nets_changed 715
   figure fix_repair_nets_routed 715
   figure fix_setup_routed_slow_ps 10.7
   figure fix_hold_routed_fast_ps -7.6

The hold round did not::

   route-16    figure fix_hold_nets_changed 38
               figure fix_hold_nets_routed 60
   route-16b   figure fix_hold_nets_changed 38
               figure fix_hold_nets_routed 44

and the two final DEFs differ in the routes of 33 of 33,276 nets (desc_data[448],
net4298 to net4327, net8003 to net8131 and their neighbours), with equal components.

Nets that lose their wires
==========================

Route-16x and route-16y ran the same stage again on that eco database, each
writing its DEF after every round (``FIX_DEFS=1``) and listing the nets that had no
wires although their pins were unchanged. Their DEFs were equal after every round:

.. list-table::
   :header-rows: 1

   * - round
     - route-16x and route-16y DEF (md5)
   * - clock
     - d2571907 in both
   * - repair
     - b832ac49 in both
   * - hold
     - f99d2711 in both

Both listed 22 such nets in the hold round and none in the others::

   figure fix_hold_nets_unchanged_without_wires 22 net4298 net4300 net4302 net4305
     net4309 net4312 net4315 net4317 net4321 net4324 net4327 net8003 net8035 net8057 ...

These are the two nets of each of 11 input buffers on u_pair3's descriptor inputs, for
example::

   - net4298 ( hold8006 A ) ( input4300 Y )
   - net8003 ( input4300 A ) ( hold8005 Y )

Only the hold repair ran between the repair round's detailed route, after which no net
lacked wires (``figure fix_repair_nets_without_wires_after 0``), and that count. The
repair works on these paths: before it, 23 endpoints missed hold, most of them these
descriptor inputs, and it added 18 buffers. It leaves the pins of these nets as they
were but their wires gone, 22 nets in route-16, route-16x and route-16y and 6 in
route-16b. Which of the repair's steps destroys them was not found; the same repair run
in a new session on route-16's fix database (64 buffers at a 14 ps margin) left none,
and a full global route on that database left none either.

The rule
========

Before each repair, the stage notes every net on the worst path to each endpoint that
the repair will work on (setup under 15 ps at any corner for the setup repair, hold
under 8 ps for the hold repair), and routes those nets again with the changed nets,
whatever the repair did to them. A net that still has no wires while its pins are
unchanged and it lies on none of those paths stops the stage, and so does a net left
without wires after the detailed route.

Hold at the descriptor inputs
=============================

The top's repair constraints hold the descriptor inputs 20 ps stricter than the top's
own constraints, since flat timing takes their port reference 16.0 ps earlier at FF and
a partition loses about 4 ps more inside the flat block. The hold repair left
u_pair3/desc_valid[0] at -6.6 ps against it in every run, with ``[WARNING RSZ-0064]
Unable to repair all hold checks within margin.``, and flat timing failed route-15 there
(-2.7 ps at FF). Route-16 lowered the hold repair's setup margin from 15 to 12 ps, and
route-16x added a second pass for the endpoints left under 0 ps with setup kept at only
8 ps. Neither inserted a buffer there::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.

The path is the port, one input buffer (input4428, BUFx6f) and the partition pin. A hold
buffer adds at least its own delay, which at SS costs more setup than the pin has. The
stage now resizes the input buffer instead: each input buffer that still drives a hold
miss after the hold repair takes the buffer of any size and threshold flavour that
meets hold with the most setup, keeping setup at SS at 8 ps (the final stage's 6 ps
target plus 2), or else the one with the most hold. On route-16's fix database, with
the stage's constraints and its extraction::

   fix: input hold at input4428: BUFx6f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, hold -7.2 to -0.7 ps at FF, setup 10.5 ps at SS
   fix: input hold at input4429: BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, hold -4.3 to 0.9 ps at FF, setup 17.0 ps at SS

The second pass of the hold repair was taken out again, since it changed nothing.

Route-17: two builds of commit 09b4929
======================================

Route-17 (``make signoff`` in the project folder) and route-17b (``make LEVEL=fqa_top
gds`` in the second build's folder) ran commit 09b4929's fix stage side by side at 8
threads on the same eco database, with ``FIX_DEFS=1``. Every figure was equal, the DEFs
after the clock, repair and hold rounds were equal (d2571907, ab299b87, 40deee28), and so
were the two fix databases, byte for byte (532fa447). The new rules read::

   figure fix_repair_paths_max 3 endpoints, 6 nets
   figure fix_repair_paths_min 258 endpoints, 589 nets
   fix: input hold at input4428: BUFx6f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, hold -6.6 to -0.1 ps at FF, setup 9.3 ps at SS
   fix: input hold at input4429: BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, hold -3.6 to 1.6 ps at FF, setup 15.8 ps at SS
   figure fix_repair_nets_changed 720
   figure fix_repair_nets_on_repair_paths 263
   figure fix_repair_nets_routed 983
   figure fix_repair_nets_unchanged_without_wires 0
   figure fix_hold_routed_fast_ps -1.0
   figure fix_repair_paths_min 20 endpoints, 46 nets
   figure fix_hold_nets_changed 32
   figure fix_hold_nets_on_repair_paths 30
   figure fix_hold_nets_routed 64
   figure fix_hold_nets_unchanged_without_wires 2 {desc_ready[7]} net4884

Both stopped at the end of the stage on that last figure::

   Error: fix.tcl, 660 stage fix failed: nets that lost their wires off the repaired paths in the hold round 2 against <= 0

net4884 joins u_pair3/desc_ready[1] to the output buffer of desc_ready[7] and to
place2255, and desc_ready[7] is the port's net. Neither lies on the worst path of an
endpoint under the hold margin, and why the hold repair took their wires was not found.
Since the two builds lost the same two nets and the stage routes every net without
wires, the stage now lists such nets (``fix_ROUND_nets_unchanged_without_wires``) and
routes them instead of stopping (commit 844ac60). A set that differs between two
builds would show in ``make compare-builds``; route-16 against route-16b shows that it
can. The stop on a net still without wires after the detailed route stays.

Route-18: commit 844ac60
========================

Route-18 (``make signoff`` in the project folder) and route-18b (``make LEVEL=fqa_top
gds`` in the second build's folder) ran commit 844ac60 side by side, ``FIX_DEFS=1``.
Their DEFs after the clock and repair rounds were equal (d2571907, ab299b87, as in
route-17), but in the hold round route-18's repair took the wires of 22 unchanged nets
and route-18b's of 2, so the two did not repeat::

   route-18    figure fix_hold_nets_routed 84
               figure fix_hold_nets_unchanged_without_wires 22 net4298 net4300 net4302 ...
   route-18b   figure fix_hold_nets_routed 64
               figure fix_hold_nets_unchanged_without_wires 2 {desc_ready[7]} net4884

From the same repair-round database (ab299b87) the hold repair has now taken 2, 2, 22
and 2 nets' wires in route-17, route-17b, route-18 and route-18b, and route-18's hold-round
DEF (886d6ff6) differs from route-17's (40deee28). Route-18b was stopped in its hold
round once that was seen. Route-18's ``make signoff`` lost its first make process at
that moment too (the command that stopped route-18b matched it), while the fix stage's
own session ran on and wrote its database; ``make signoff`` was started again at 05:32
and took that database as up to date, so the stage's run time is missing from
reports/runtime.txt. Route-18's fix, final and final_fast stages read::

   figure fix_setup_after_slow_ps 10.7
   figure fix_hold_after_fast_ps -1.0        (against the repair constraints)
   figure fix_shift_hold_after_slow_ps 13.8
   stage fix: every check met
   figure final_wns_ps 9.9
   figure final_hold_fast_ps 8.4

Wires taken off their nets during the repairs (route-19x)
=========================================================

To keep the hold repair away from the wires altogether, a trial of the stage took every
signal wire off its net at each round's snapshot (``dbWire detach``) and put it back on
each net whose pins were unchanged (``dbWire attach``) before the round's routing, in
place of the rerouted paths above (a trial copy of the stage, not committed). Route-19x
ran it on the same eco database. The clock round kept
32,867 nets' wires and routed the 6 changed nets, as before. The repair round's figures
before the repairs were equal to route-17's, but the hold repair then saw other timing::

   route-17    [INFO RSZ-0046] Found 258 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 109 hold buffers.
   route-19x   [INFO RSZ-0046] Found 273 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 324 hold buffers.

and the setup repair's worst slack before it read 6.775 ps against 6.776. With the wires
off their nets, the parasitics that the repairs time with are no longer only the
extraction's and the estimates of the changed nets; which nets were estimated again
was not found. The trial was stopped in its repair round and the change was not taken.

Route-18's make signoff
=======================

Every step passed (``signoff: 14 passed, 0 failed``)::

   scan-shift-timed-top-ss: passed 46 min
   scan-shift-timed-top-ff: passed 49 min
   views-top: passed 66 min
   signoff-pair: passed 12 min
   signoff-top: passed 28 min
   scan-shift-timed-pair: passed 18 min
   scan-shift: passed 4 min
   flat-timing: passed 16 min
   boundary-timing: passed 15 min
   phase-arrivals: passed 13 min
   check-routed: passed 0 min
   ir-routed: passed 6 min
   check-pins: passed 0 min
   scan-chain-table: passed 0 min

.. list-table:: the top before and after (ps)
   :header-rows: 1

   * - figure
     - route-15 (commit 54dde6c)
     - route-18 (commit 844ac60)
   * - fix stage: repair-round cells added, nets routed
     - 366, 1,236 (732 changed)
     - 359, 983 (720 changed, 263 on repaired paths)
   * - fix stage: hold against the repair constraints at FF, routed
     - -7.3
     - -1.0
   * - final setup at SS / final_fast hold at FF
     - +9.0 / +8.2
     - +9.9 / +8.4
   * - sign-off setup at SS (func)
     - +9.1 (signoff-27)
     - +10.0 (signoff-31)
   * - sign-off hold at FF, func / shift
     - +8.2 / +5.7
     - +8.4 / +5.9
   * - flat timing func hold at FF
     - -2.7 (FAIL)
     - +4.1
   * - flat timing func setup at SS
     - +17.7
     - +17.7
   * - sign-off result
     - FAIL on record alone (against route-12's figures)
     - SIGNOFF PASS, 30 passed
   * - cell area (um2), wire length (um)
     - 4,310.4, 263,457
     - 4,310.4, 263,605

The partition (route-13's databases) passed again: signoff-30, SIGNOFF PASS, 29 passed,
setup +12.4 ps at SS, hold +9.4 ps at FF. The block's combined IR drop reads 2.033% (VDD)
and 2.004% (VSS) against 3%.

Not done
========

- The hold round of the top's fix stage does not repeat, so two builds of one commit do
  not yet give equal databases after every stage, and release 1.0.1 is not made.
  Neither rule tried here covers the nets whose wires the hold repair destroys. Routing
  again every net of the port buffers that the hold repair may touch (all of them lay
  at such buffers in every run) has not been tried.
- ``signoff run --release`` was not run on route-18's top. ``--record`` on it
  (signoff-33) gave SIGNOFF PASS, 29 passed, and rewrote runs/signoff.csv, and
  ``--release`` on the partition passed (signoff-32, 29 passed, lock included).
- Route-18's top shares its stages up to eco with route-14 and route-13; no clean clone
  of the newest commit was built from an empty folder in this record.
