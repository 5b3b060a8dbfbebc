=========================================================
The top's fix stage: routing only what the repairs change
=========================================================

On release 1.0.1's flow the top's routed and eco databases repeat exactly from build to
build (route-13 and route-13b, and again in route-14, whose eco database is 5c9daebe in
both builds). The fix stage after them did not close. It split two clock leaves,
repaired slew, setup and hold, then destroyed every signal wire and routed the whole top
again (route-13-eco)::

   figure fix_setup_before_slow_ps 6.6
   figure fix_cells_added 385
   figure fix_nets_rerouted 32871
   figure fix_setup_after_slow_ps -0.5
   figure fix_hold_after_fast_ps -1.2
   figure fix_shift_hold_after_slow_ps 4.0
   figure fix_slew_violations 1

Two causes were read from its log. The repairs ran on the extraction alone, so the
resizer had no parasitics for the nets that it made and took wire load models for them
(``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). And the
detailed router then laid out all 32,871 nets again, so every path's wires changed
after the repairs had been judged.

Fix
===

The fix stage now works in rounds, each a global route with ``-start_incremental`` and
``-end_incremental`` around its edits, followed by ``odb::dbWire_destroy`` on the nets
whose pins changed or whose cells were added, moved or resized, and a detailed route
that keeps every other net's wires. Extraction runs in a session of its own
(``flow/fqa_top/extract.tcl``), because the stage's own session must keep those wires
whole. For the repairs, the extraction is read over Steiner-tree estimates
(``estimate_parasitics -placement``), so that unchanged nets keep their extracted
parasitics and the resizer estimates only what it changes. Estimates from global routes
were tried first and failed in two ways: a leaf split made after the estimate stopped the
repair (``[ERROR EST-0104] inconsistent parasitics state``), and with the split moved
ahead of it, the slew repair stopped on a net whose global route had not been updated
(``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_36076_/Y'``).

Trial route-13-fix-1 ran one round on route-13's eco database (the eco database of
route-13-eco). It kept 32,540 of 32,897 nets' wires exactly (DEF compared net by net)
and passed the fix stage's checks with setup +8.4 ps at SS and shift hold +12.9 ps. The
final stage read +8.3 ps of setup at SS, but the last check failed on hold at FF::

   figure final_hold_fast_ps 4.5
   Error: final_fast.tcl, 25 stage final_fast failed: hold at FF (ps) 4.5 against >= 6

The path was a scan connection inside the counters,
``pending[15][2]`` to ``pending[63][0]/SI`` of lane 3, which read +9.8 ps on the eco
database and was left alone by the hold repair. Its capture leaf, clkbuf_leaf_25, came
4.1 ps later (339.3 to 343.4 ps). The split of leaf 80 had added its new buffer to the
parent net clknet_3_4__leaf_top_clk_regs, which also feeds leaf 25, and that net was
routed again after the repairs, which had timed it on its old wires.

The stage therefore routes and extracts the split leaves in a round of their own before
any repair (route-13-fix-2): 2 cells and 6 nets, 0 router violations, then the repairs
on the new extraction. It passed its checks (setup +7.9 ps and shift hold +14.3 ps in
its own three-corner session) and ended with this at the final stage::

   figure final_wns_ps 5.1
   Error: final.tcl, 56 stage final failed: setup at SS (ps) 5.1 against >= 6

The path runs from desc_valid[4] through its input buffer (input4426, BUFx12f) to
u_pair2's pin. Its budget starts at the register that the constraints take at the
mean clock arrival, 555.5 ps here against 552.2 ps in route-13-fix-1, and the resizer,
which only sizes up, left the buffer as it was. Every size was tried on that database:

.. list-table:: input4426 on route-13-fix-2, setup at u_pair2/desc_valid[0] at SS
   :header-rows: 1

   * - master
     - slack (ps)
   * - BUFx2_ASAP7_75t_SL
     - +3.7
   * - BUFx3_ASAP7_75t_SL
     - +5.9
   * - BUFx4f_ASAP7_75t_SL
     - +6.1
   * - BUFx6f_ASAP7_75t_SL
     - +7.2
   * - BUFx10_ASAP7_75t_SL
     - +1.3
   * - BUFx12f_ASAP7_75t_SL (as built)
     - +5.1
   * - BUFx16f_ASAP7_75t_SL
     - +1.5

The repair round now ends by giving each input buffer on a path under the setup repair
margin the buffer of its own threshold flavour that gives its paths the most setup,
while its hold at FF stays above the hold repair margin or where it was. Run on
route-13-fix-2's database, that took input4426, input4427 and input4424 to BUFx6f.

Route-14 ran these stages (commit 3687bcf) in the project folder on route-13's routed top,
and route-14b beside it in the second build. Their eco databases are equal (5c9daebe in
both). Route-14's fix stage took the same three buffers to BUFx6f and passed its checks,
and the final stage read setup +7.2 ps at SS. The last check failed on hold at FF::

   figure final_hold_fast_ps 3.7
   Error: final_fast.tcl, 25 stage final_fast failed: hold at FF (ps) 3.7 against >= 6

The path runs from u_pair1's dec_data[90] through two hold buffers of the repair round to
u_event_channel.tap_kind[6], whose last wire takes 20.9 ps at a slew of 75 ps. The
repair had timed its own buffers' nets on estimates. The fix stage therefore ends with a
third round (commit 54dde6c): the routed repairs are extracted, hold is repaired once
more on that extraction, and only what this changes is routed again.

.. list-table:: the top's fix stage, before and after
   :header-rows: 1

   * - figure
     - route-13-eco (every net routed again)
     - route-13-fix-1 (one round)
     - route-13-fix-2 (clock round first)
     - route-14 (input buffers sized)
     - route-15 (hold round)
   * - nets routed by the fix stage
     - 32,871
     - about 700 (357 changed, 347 new)
     - 6, then 1,228
     - 6, then 1,236
     - 6, 1,236, then 157
   * - fix stage runtime
     - about 25 min
     - 22 min
     - 39 min
     - 41 min
     - 54 min
   * - setup at SS after fix (repair constraints, three corners)
     - -0.5 ps
     - +8.4 ps
     - +7.9 ps
     - +10.0 ps
     - +10.0 ps
   * - shift hold at SS
     - +4.0 ps
     - +12.9 ps
     - +14.3 ps
     - +14.3 ps
     - +14.3 ps
   * - slew violations
     - 1
     - 0
     - 0
     - 0
     - 0
   * - final stage setup at SS
     - not reached
     - +8.3 ps
     - +5.1 ps (fails)
     - +7.2 ps
     - +9.0 ps
   * - final_fast hold at FF
     - not reached
     - +4.5 ps (fails)
     - not reached
     - +3.7 ps (fails)
     - +8.2 ps

Route-15 ran the whole ``make signoff`` in the project folder with that stage (commit
54dde6c for the flow), from route-14's eco database, and route-15b ran the top's fix,
final and GDS stages beside it in the second build. The hold round repaired 16 cells
and the final stages passed in both::

   figure fix_hold_cells_added 16
   figure fix_hold_nets_changed 32
   figure final_wns_ps 9.0
   figure final_hold_fast_ps 8.2

The two builds are not the same after the hold round. Route-15's hold round routed
157 nets and route-15b's 143, from equal inputs. The incremental global route destroys
the wires of every net that it routes again, and it chose a different set of nets in
each build, although it chose the same 1,236 nets in the repair round. The final DEFs
hold the same cells in the same places and differ in the routes of 23 of 33,281 nets,
with every stage figure equal to 0.1 ps. Which internal state of the global router
parts is not known. The top's global-route databases of route-13 and route-13b also
differed in bytes where their DEFs and guides were equal, and that may be the same
cause. A full global route after each round's edits in place of the incremental one,
which destroys no wire, would leave only the changed nets to the detailed router. That
has not been tried.

Route-15's ``make signoff`` then ran the project's checks on it and ended with 12 of 14
steps passed (``signoff: 12 passed, 2 failed``): the top's sign-off run failed on record
alone, as above, and flat timing failed. Both timed scan shifts, the phase arrivals, the
routed IR drop, the boundary comparison, the pin, chain and routed-design checks and the
partition's sign-off passed. Flat timing failed on func hold at FF::

   PASS flat func slow: setup 17.7 ps, hold 26.4 ps
   FAIL flat func fast: hold -2.7 ps
   PASS flat shift fast: setup 651.7 ps, hold 5.7 ps

The path runs from desc_valid[6] through input4428 (BUFx6f, which the new sizing did not
touch) into u_pair3 to ``u_lane0.s0_packet``. Flat timing takes its port reference at a
register inside u_pair0 (285.9 ps at FF), earlier than the top's own reference. The fix
stage holds these inputs 20 ps stricter for that reason, and in every run of this record
its hold repair stopped at u_pair3/desc_valid[0] at -6.5 ps against that stricter
constraint (``[WARNING RSZ-0064] Unable to repair all hold checks within margin.``), where
route-12 met flat func hold at +6.1 ps. On route-15's final database that pin reads
setup +21.6 ps at SS and hold +13.0 ps at FF with the top's own constraints, so the 7 ps
of delay that the stricter hold needs would leave setup at about 14.6 ps, under the
repair's setup margin of 15 ps, and the repair leaves it. That margin was set against
routing every net again, which the stage no longer does. Repairing these inputs' hold
against a smaller setup margin is the next step, and has not been run.

Not checked
===========

The detailed router's stop on a pin without access point (DRT-1231), which an ECO route
can meet on untouched nets, has not occurred, and the stage does not handle it. The
incremental global route destroys the wires of the nets that it routes again, beyond
the changed nets (1,228 nets routed against 726 changed in route-13-fix-2); which of
them and why was not examined. The input buffers' new sizes are judged on estimated
wires for their two nets.
