=====================================================================
Signoff-38/39: every step of route-25's sign-off, and the clear paths
=====================================================================

The ``make signoff`` that built route-25 (record `route-25 and signoff-36/37
<2026-12-26-capture-mask-clock.rst>`__) stopped while four of its steps ran: the top's
timing views, the pin check that reads them, the top's timed scan shift at SS and FF,
and the routed IR run. Sign-off also timed no path from the axi_rst_n pin through the
AXI reset synchronizer's asynchronous clear to the five AXI outputs that it gates.
Flat timing now times those paths, and one ``make signoff SIGNOFF_FLAGS=--record`` of
commit b44006f in the project folder ran every step on route-24's partition and
route-25's top.

Paths through asynchronous clears
=================================

OpenSTA leaves preset and clear arcs off (``sta_preset_clear_arcs_enabled`` is 0), so
neither sign-off nor the main figures of flat timing time a path through a register's
asynchronous clear. In func mode at SS, flat timing now turns these arcs on after its
main figures and times every path from an input port through an asynchronous pin of a
register (``all_registers -async_pins``) to an output port. It prints the worst slack
of each output and fails on a negative one. It also fails when one of s_axi_awready,
s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid has no such path, since the
check would then measure nothing. The block's only asynchronous pins are the RESETN and
SETN pins of fqa_reset_sync's two flops (4 pins).

On route-25 at SS, against the 1,100 ps output delay in an aclk period:

.. list-table::
   :header-rows: 1

   * - output
     - slack (ps)
   * - s_axi_wready
     - +949.2
   * - s_axi_arready
     - +958.7
   * - s_axi_rvalid
     - +966.7
   * - s_axi_awready
     - +975.6
   * - s_axi_bvalid
     - +977.9

No other output has a path through a clear. The worst path::

   520.8 ^ u_regfile.s_axi_rdata[5]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   520.8 v input external delay
   522.4 v axi_rst_n (in)
   547.8 v input3861/Y (BUFx2_ASAP7_75t_L)
   671.5 ^ u_clock_control.u_arst_sync.rst_sync_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
   727.3 v _46982_/Y (NOR2x1_ASAP7_75t_R)
   784.9 v output4878/Y (BUFx2_ASAP7_75t_L)
   788.6 v s_axi_wready (out)
  1737.8   data required time
   949.2   slack (MET)

The figures agree with the probe of the earlier record (+949.1 to +977.8 ps), which
read the top's own database and SPEF. The bad case
``tests/cases/flat_timing/func_axi_reset_late.sdc`` bounds the path from axi_rst_n
through the clear to s_axi_wready at 100 ps, which the main checks never see, and flat
timing failed as it must::

   FAIL flat func slow: through asynchronous clears: s_axi_wready -1823.6 ps

with the main figures of the run unchanged (setup +11.1 ps, hold +27.6 ps at SS).

The run
=======

No stage input changed, so the run rebuilt no stage of either level. It took 2 hours
6 minutes on 15 cores, at most four steps at a time. The top's fast
timing view, which the stop had cut off, was built from route-25's final database
before the run, and the run found the views current. Every step passed:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - minutes
   * - signoff-pair (signoff-38)
     - SIGNOFF PASS, 28 passed
     - 17
   * - signoff-top (signoff-39)
     - SIGNOFF PASS, 29 passed
     - 47
   * - flat-timing
     - passed
     - 39
   * - boundary-timing
     - passed
     - 19
   * - phase-arrivals
     - passed
     - 27
   * - check-routed
     - passed
     - 0
   * - scan-shift
     - passed
     - 5
   * - scan-chain-table
     - passed
     - 0
   * - scan-shift-timed-pair
     - passed
     - 39
   * - scan-shift-timed-top-ss
     - passed
     - 84
   * - scan-shift-timed-top-ff
     - passed
     - 85
   * - ir-routed
     - passed
     - 10
   * - views-top
     - passed (current)
     - 0
   * - check-pins
     - passed
     - 0

The run ended with "signoff: 14 passed, 0 failed". ``--record`` wrote runs/signoff.csv
again, and it came out the same as signoff-37's.
Signoff-38 and signoff-39 gave the figures of signoff-36 and signoff-37: the partition
setup +11.8 ps at SS and hold +7.6 ps at FF, the top setup +7.2 ps at SS and hold
+7.2 ps at FF, cell area 4,271.3 um2, power 135.2 mW.

Results of the steps that had none
==================================

Pins. The top's abstract has every group on its edge, 1,123 pins: 528 descriptor pins
on the north edge and 376 decision pins on the south edge, each lane's over its half of
its partition, 8 drain pins on the south edge west of u_pair0, clk on the south edge
0.036 um from the middle, and 3 clock and reset, 120 AXI and 87 scan and test pins on
the west edge. The pin map picture is the same file as route-12's.

Static IR drop (``make ir-routed``), worst node against 0.7 V, func with the workload's
per-instance power from each level's sign-off run and shift with random fill and every
clock gate open:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - load
     - VDD
     - VSS
   * - fqa_lane_pair
     - func
     - 29.2 mW
     - 0.310%
     - 0.289%
   * - fqa_lane_pair
     - shift
     - 2.7 mW
     - 0.044%
     - 0.041%
   * - fqa_top
     - func
     - 134.4 mW
     - 1.316%
     - 1.313%
   * - fqa_top
     - shift
     - 14.4 mW
     - 0.143%
     - 0.207%

Func is the heavier load at both levels. With each level at 1.25 times its heavier
load and the two drops added, the block reads 2.033% (VDD) and 2.002% (VSS) against 3%.
Sign-off's own IR check gave 0.78% and 0.77% at the top against its 1.8% share
(signoff-39). The top's worst func node is at u_pair3's supply pins, 9.21 mV. The
pictures are `the top's VDD in func <pictures/fqa_top_ir_VDD_func.png>`__, `in shift
<pictures/fqa_top_ir_VDD_shift.png>`__ and `the partition's VDD in func
<pictures/fqa_lane_pair_ir_VDD_func.png>`__. All figures rest on the SRAM power that
the specification gives and are estimates.

Timed scan shift of the top. Both corners annotated 343,684 of 343,684 INTERCONNECT
delays with no SDF error, each chain's clock latency in simulation matched OpenSTA's,
and the 42 chains shifted a random pattern with random functional inputs::

   PASS 42 chains, 64 bits each checked after their length, functional inputs random

at SS and at FF. Each corner took about 85 minutes beside three other steps, and the
SS run was still annotating its SDF more than 50 minutes after Icarus started.

Not run
=======

``signoff run --release`` was not run. The partition's post-route stage and the top's
last repair stage were not built again, so whether the top's hold round repeats was
not looked at in this run.
