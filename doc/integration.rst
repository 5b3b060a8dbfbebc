==========================
Garganey-FQA integration
==========================

fqa_top is a hard block of 584.064 x 115.56 um, placed as a strip between the
ingress crossbar to its north and the queue manager to its south. The chip holds
eight of them, one per egress pipeline. The ports, registers and their behaviour are
given in the interface, and the design in the specification.

Pins and lanes
==============

Descriptors enter on the north edge and decisions leave on the south edge, each lane
directly above and below its own logic. The drain report pins are on the south edge
below the top's west region, and clk enters in the middle of the south edge. aclk,
the resets, the AXI ports and the test ports are on the west edge.

The lanes are numbered from west to east. The x ranges below are the halves of the
partitions as placed (west region 82.944 um, partitions 116.64 um, channels 8.64 um).
The LEF view gives the exact pin positions, and make check-pins holds them to this
plan and draws the pin map below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 22 18 18

   * - lane
     - partition
     - half
     - x (um)
     - desc_data bits
     - dec_data bits
   * - 0
     - u_pair0
     - west
     - 91.58 to 149.90
     - [63:0]
     - [45:0]
   * - 1
     - u_pair0
     - east
     - 149.90 to 208.22
     - [127:64]
     - [91:46]
   * - 2
     - u_pair1
     - west
     - 216.86 to 275.18
     - [191:128]
     - [137:92]
   * - 3
     - u_pair1
     - east
     - 275.18 to 333.50
     - [255:192]
     - [183:138]
   * - 4
     - u_pair2
     - west
     - 342.14 to 400.46
     - [319:256]
     - [229:184]
   * - 5
     - u_pair2
     - east
     - 400.46 to 458.78
     - [383:320]
     - [275:230]
   * - 6
     - u_pair3
     - west
     - 467.42 to 525.74
     - [447:384]
     - [321:276]
   * - 7
     - u_pair3
     - east
     - 525.74 to 584.06
     - [511:448]
     - [367:322]

desc_valid[i], desc_ready[i] and dec_valid[i] sit with the data of lane i.

.. figure:: ../runs/pictures/fqa_top_pins.png

   Pins of fqa_top, north up: descriptors blue, decisions orange, drain reports green,
   clocks and resets red, AXI purple, scan and test brown. The partitions are grey.

Clocks
======

clk (1.176 ns) and aclk (2.352 ns) come from the chip's clock controller. aclk must
be clk divided by two, with its rising edges aligned to those of clk at the block's
pins. The skew between the clk and aclk pins must not exceed 20 ps. The block's
sign-off includes this allowance between the two clocks in both directions, and it
has no synchronizer between them, so a larger skew is not covered. scan_clk is the
tester's 100 MHz clock and is asynchronous to both.

Port budgets
============

Every budget counts from the mean clock arrival at the registers of the port's clock
(the specification, section Timing budgets). Minimum delays are 0 throughout, so the
neighbouring block must hold each input for the hold time that its own clock-to-output
delay gives it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - ports
     - clock
     - func mode
     - shift mode
   * - desc_valid, desc_data (in)
     - clk
     - 530 ps input delay
     - 4 ns bound, no hold check, against the lane's phase
   * - desc_ready (out)
     - clk
     - 470 ps output delay
     - 4 ns output delay, against the lane's phase
   * - dec_valid, dec_data (out)
     - clk
     - 470 ps output delay
     - 4 ns output delay, against the lane's phase
   * - drain_valid, drain_queue (in)
     - clk
     - 590 ps input delay
     - 4 ns bound, no hold check, against p0
   * - drain_ready (out)
     - clk
     - 470 ps output delay
     - 4 ns output delay, against p0
   * - s_axi_* (in and out)
     - aclk
     - 1,100 ps input and output delay
     - inputs: 4 ns bound, no hold check; outputs: 4 ns; against p0
   * - scan_in, scan_out
     - the chain's phase
     - hold only (0 minimum delay)
     - 4 ns input and output delay
   * - rst_n, axi_rst_n
     - clk, aclk
     - within 1,176 ps of the registers, no hold check; axi_rst_n to the AXI outputs
       as the AXI ports
     - within 1 ns of the registers, no hold check, against p0; axi_rst_n to the AXI
       outputs as the AXI ports
   * - scan_en
     - none (0 in func mode)
     - none
     - 4 ns input delay against each phase at its SE pins and capture gate

The reasons for the shift-mode entries are given below under Functional ports in
test, and for the scan ports under Scan ports.

Reset and initialization
========================

clk and aclk must run while either reset is asserted and released, because each
reset passes a two-flop synchronizer on its own clock. rst_n and axi_rst_n are
independent, and each can be asserted alone and released in either order. The
minimum pulse widths are given in the interface, section Reset.

After rst_n is released the block initializes its flow tables, queue states, rounds,
quanta and counters in 128 clk cycles. desc_ready, drain_ready and the AXI address and
write-data ready outputs rise when that sweep has ended, between 128 and 160 clk
edges after rst_n rises. A read of STATUS issued during the sweep completes when the
sweep has ended. Every quantum returns to 16,384 after a clk-domain reset, so software
must write the quanta again after each one. An AXI request whose address (and, for a
write, data) has been taken and that is still without a response when the clk domain
enters reset ends with SLVERR (the interface, section Reset of the clk domain), and
software must repeat a write that ended so.

A reset of the AXI domain alone drops every outstanding request without a response,
so the AXI master must abandon it. TEST_CONTROL keeps its value.

Queue manager
=============

The queue manager must take a decision from every lane in every cycle in which its
dec_valid is high, since there is no backpressure. It may send a drain report in any
cycle in which drain_ready is high.

After a drain report of queue q is accepted at edge e1, the decisions of q on the
port in the five cycles that start at edges e1 to e5 can still admit to the bucket
that the report declared drained. The queue manager must file such an admit in the
queue's current bucket. From the cycle that starts at e6, every decision of q uses
the new round.

Test setup
==========

The stagger of the scan clock phases depends on the part's corner, so the test
program sets it for each part over AXI before test:

1. With test_mode at 0, clocks running and the reset sweep ended, write
   TEST_CONTROL with the tap for the part in STAGGER_TAP and the phase to capture in
   CAPTURE_MASK (a single bit). The tap is the one whose delay is nearest 2.5 ns on
   the part, found at test (the specification, section Stagger, gives the delays of
   every tap at each corner). At the registers of route-12 it is tap 0 at SS
   (2.58 ns), tap 2 at TT (2.35 ns) and tap 5 or 6 at FF (2.38 or 2.61 ns). The reset
   tap, 3, gives 2.68 ns at TT.
2. Raise test_mode. TEST_CONTROL is frozen while test_mode is 1, and neither an AXI
   write nor a reset changes it. The AXI slave then runs on scan_clk, and no normal
   AXI traffic is supported.
3. Shift at 100 MHz with scan_en at 1. Each chain's ports have 4 ns of input and
   output delay against the phase that shifts it (table below), so the tester drives
   and strobes the four groups of partition chains a quarter period apart.
4. Capture with scan_en at 0. Only the phase selected in CAPTURE_MASK pulses, and
   only one phase is captured at a time. scan_en may change only in a scan_clk period
   without a rising edge, with scan_clk held low, from 0 to 4 ns after phase 0's
   reference of the rising edge that is left out. scan_en falls in such a period after
   the last shift edge and rises in another after the capture edge (the specification,
   section Scan enable).
5. To capture another phase, lower test_mode, write TEST_CONTROL again and raise
   test_mode.
6. After test, lower test_mode and apply both resets before functional use, because
   shifting leaves every register other than TEST_CONTROL with arbitrary contents.

In test mode the SRAMs are neither read nor written, so their contents are not
tested by the chains.

Scan ports
==========

scan_in and scan_out have N = 32 + TOP_CHAINS bits, 42 with TOP_CHAINS of 10. The
chain definitions handed over with the block give each chain's flops in order, and
the page Garganey-FQA scan chains lists every chain with its phase, its first and
last register and its inversions. A chain's scan_out repeats its scan_in after as
many shift cycles as the chain has flops. Because every chain stays on one phase from
port to port, the block has no lockup latch, and the tester times each chain's ports
against that phase.

The phase's reference is its mean arrival at the registers that it clocks. In the
top's own sign-off the partitions are timing models and their registers are out of
sight, so the scan ports of partitions 1 to 3 are timed from the partition's clock
pin. That reference is earlier than the registers by the partition's own latency
(about 250 ps at SS), which makes their shift hold stricter than the tester needs.
Flat timing, with the partitions' netlists, times them against the registers' mean.

In func mode scan_en is 0, so no flop takes its SI pin and the scan inputs carry no
captured data. A scan output carries the last register of its chain, which the tester
or the next block samples only in shift. Setup at both is therefore timed in shift
only, and hold in both modes.

Functional ports in test
------------------------

While scan_en is 1 every scan flop takes SI, so no register samples a functional
input (desc_*, drain_*, s_axi_* inputs), and the neighbouring blocks may drive
anything on them. The shift constraints give these inputs only a 4 ns bound from the
pin to the input register and no hold check. The functional outputs change with the
shifted data throughout the shift, and nothing outside should act on them while
test_mode is 1.

A capture pulse samples the functional inputs of the registers on the captured phase,
as in func mode. From the last shift edge before scan_en falls until the capture edge
of that phase has passed, the tester or the neighbouring blocks must hold those inputs
at the values that the pattern assumes, and they may change again only after scan_en
has risen for the next shift. Capture is not a signed timing mode, so no input delay
is given for it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - bits
     - chains of
     - shift clock
   * - [7:0]
     - u_pair0
     - phase p0
   * - [15:8]
     - u_pair1
     - phase p1, about 2.5 ns after p0
   * - [23:16]
     - u_pair2
     - phase p2, p0 inverted
   * - [31:24]
     - u_pair3
     - phase p3, p1 inverted
   * - [N-1:32]
     - the top's own logic
     - phase p0

Power
=====

The block has one supply, VDD and VSS at 0.7 V, and takes it from bumps. The bumps
stand at a 50 um pitch with VDD and VSS alternating in a checkerboard, so each rail's
bumps are 70.7 um apart, and each lands on the M9 straps under its 16 um pad. The
top's M9 straps are its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - top grid
   * - M9, M8
     - meshes of 1.6 um straps in VDD and VSS pairs (0.8 um apart, 4.8 um pitch) over
       the whole die. No signal uses M8 or M9
   * - M7
     - 0.544 um straps at a 10.8 um pitch over the whole die, which meet the
       partitions' M6 supply pins
   * - M6 to M1
     - in the west region and the channels, the partitions' own grid: M5 and M6
       straps and the M1 and M2 rails

The static drop allowed at 1.25 times the heavier load is 3% per rail, which is 2.4%
at the measured load. The top takes 1.8% of it and each partition 0.6%, and a cell
inside a partition sees the two drops added (the specification, section Power grid).
A chip grid that feeds the bumps must not add to this: the figures assume an ideal
source at every bump.

Hand-off views
==============

Each level, fqa_lane_pair and fqa_top, is handed over with the views below, which
make views writes to build/LEVEL/views/ from the level's final database.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - view
     - file
     - contents
   * - GDS
     - LEVEL.gds
     - layout of the level, partitions included at the top
   * - LEF
     - LEVEL.lef
     - abstract with pins and blockages, supply pins on the top grid layer
   * - Liberty
     - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing model at SS, TT and FF, each written in a session with one corner and
       from the func constraints without their driving cells. The input checks are
       tables over the input slew at 0, 50 and 100 ps and the clock's edge at clk at
       0, 20 and 40 ps, measured with the derates in place. Every data input carries a
       100 ps max_transition and clk a 40 ps one. Beyond them the checks are
       extrapolated and hold reads too well, so the limits must be met. Only the
       latest clock-to-output arc is written, so a user derates the model's cell
       delays early by 0.90 (the views' log gives the factor needed, 0.907 at worst)
   * - netlist
     - LEVEL.v
     - gate-level Verilog after routing, with scan inserted
   * - SPEF
     - LEVEL.spef
     - extracted parasitics of the routed level. The kit has one set of extraction
       rules, so one file serves every corner
   * - SDC
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - the constraints that sign-off read for each mode
   * - scan DEF
     - LEVEL_scan_chains.def
     - the level's chains in DEF SCANCHAINS form
   * - scan chains
     - fqa_top_scan_chains.tsv (top only)
     - every chain of the block with its ports, length, phase, first and last
       register and inversions, written by make scan-chain-table, which also writes
       the table in the scan chain page of these notes

What rests on estimates or was not checked
==========================================

- The SRAMs' Liberty is typical-only. Their timing at SS and FF comes from that view
  under a 10% derate, and their power is the specification's figure (2.5 mW and
  1.2 mW in func, 0.1 mW in shift) in place of the view's placeholder, so every SRAM
  timing figure and every IR drop figure is an estimate.
- The shift-mode IR figures come from the project's own script on sign-off's grid
  model, not from sign-off, which reads func only.
- Capture is not a signed timing mode (see Functional ports in test).
- The scan shift simulation runs the routed netlists with SDF delays at SS and FF
  at the reset tap only. The other taps are measured by static timing alone (the
  phase arrival table in the specification, section Stagger).
- The SRAM contents are not tested by the chains.

