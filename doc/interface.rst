=========================
Garganey-FQA interface
=========================

fqa_top takes packet descriptors from the ingress crossbar on its north edge and
returns one admission decision for each of them to the queue manager on its south
edge, five clk edges after the descriptor was accepted. The queue manager reports
drained buckets on the south edge, and software reaches the quanta, rounds and
counters through an AXI4-Lite slave on the west edge. The decision rule itself is
given in the specification, section Decision rule. This document gives what can be
seen at the ports and registers.

The eight lanes are numbered 0 to 7 from west to east. Lane i is lane i mod 2 of
partition i/2, and its descriptor and decision bits are the slices given below.

Ports
=====

N is 32 + TOP_CHAINS, where TOP_CHAINS is a localparam of fqa_pkg (10, so N = 42). Ports marked clk are sampled and driven at rising edges of clk, and
ports marked aclk at rising edges of aclk.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 14 38

   * - name
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk
     - in
     - 1
     -
     - south, middle
     - lane clock, 1.176 ns
   * - aclk
     - in
     - 1
     -
     - west
     - register bus clock, clk divided by two, rising edges aligned with clk
   * - rst_n
     - in
     - 1
     - asynchronous
     - west
     - reset of the clk domain, active low
   * - axi_rst_n
     - in
     - 1
     - asynchronous
     - west
     - reset of the aclk domain, active low
   * - desc_valid
     - in
     - 8
     - clk
     - north
     - lane i is offered a descriptor (bit i)
   * - desc_ready
     - out
     - 8
     - clk
     - north
     - lane i accepts a descriptor (bit i, register output)
   * - desc_data
     - in
     - 512
     - clk
     - north
     - descriptor of lane i in bits [64i+63:64i]
   * - dec_valid
     - out
     - 8
     - clk
     - south
     - lane i presents a decision (bit i)
   * - dec_data
     - out
     - 368
     - clk
     - south
     - decision of lane i in bits [46i+45:46i]
   * - drain_valid
     - in
     - 1
     - clk
     - south, below the west region
     - a drain report is offered
   * - drain_ready
     - out
     - 1
     - clk
     - south, below the west region
     - a drain report is accepted (register output)
   * - drain_queue
     - in
     - 6
     - clk
     - south, below the west region
     - queue whose current bucket is drained
   * - s_axi_awvalid, s_axi_awready, s_axi_awaddr[15:0], s_axi_awprot[2:0]
     - in, out, in, in
     - 1, 1, 16, 3
     - aclk
     - west
     - write address channel
   * - s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0]
     - in, out, in, in
     - 1, 1, 32, 4
     - aclk
     - west
     - write data channel
   * - s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0]
     - out, in, out
     - 1, 1, 2
     - aclk
     - west
     - write response channel
   * - s_axi_arvalid, s_axi_arready, s_axi_araddr[15:0], s_axi_arprot[2:0]
     - in, out, in, in
     - 1, 1, 16, 3
     - aclk
     - west
     - read address channel
   * - s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out, in, out, out
     - 1, 1, 32, 2
     - aclk
     - west
     - read data channel
   * - scan_clk
     - in
     - 1
     -
     - west
     - scan clock, 10 ns, asynchronous to clk and aclk
   * - test_mode
     - in
     - 1
     - static
     - west
     - 1 selects the scan clocks for every register
   * - scan_en
     - in
     - 1
     - changes only from 0 to 4 ns after a rising edge of scan_clk that is left out, at
       phase 0's reference
     - west
     - 1 shifts the scan chains
   * - scan_in
     - in
     - N
     - scan_clk phase
     - west
     - chain inputs. Bits [8k+7:8k] belong to partition k, bits [N-1:32] to the
       top's own chains
   * - scan_out
     - out
     - N
     - scan_clk phase
     - west
     - chain outputs, allocated as scan_in

Descriptors
===========

A lane accepts a descriptor at a rising clk edge at which its desc_valid and
desc_ready bits are both high. desc_data is sampled only at such an edge. desc_ready
is a register output and never depends on desc_valid in the same cycle. The lanes are
independent of one another.

.. list-table:: Descriptor, 64 bits
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - handle
     - [19:0]
     - packet handle, echoed in the decision
   * - length
     - [33:20]
     - packet length in bytes, 0 to 16,383. A length of 0 is legal and charges
       nothing
   * - queue
     - [39:34]
     - egress queue, 0 to 63
   * - hash
     - [63:40]
     - flow hash. hash[6:0] selects the set, and {queue, hash[23:7]} is the tag

After the reset sweep, desc_ready of a lane is high in every cycle except one cycle
for each forced scrub operation (the specification, section Scrubbing). Forced scrub
operations occur only in the 128 cycles after an epoch of 8,192 round advances in
which some set of that lane was neither accessed nor scrubbed. With random hashes at
full load every set is accessed in every epoch, so desc_ready stays high and each
lane accepts one descriptor per cycle.

Decisions
=========

A descriptor accepted at edge a loads the lane's decision register at edge a+5, so
dec_valid and dec_data of that packet are driven from edge a+5 to edge a+6 and are
sampled by the queue manager at edge a+6. dec_valid is high for exactly one cycle for
each accepted descriptor and is low in every other cycle, apart from the descriptors
cut off by a clk-domain reset (section Reset). Decisions leave a lane in
the order in which its descriptors were accepted. There is no dec_ready. The queue
manager must take a decision in every cycle in which dec_valid is high.

.. list-table:: Decision, 46 bits
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - handle
     - [19:0]
     - as in the descriptor
   * - length
     - [33:20]
     - as in the descriptor
   * - queue
     - [39:34]
     - as in the descriptor
   * - bucket
     - [43:40]
     - current round mod 16 for an admit, finish round mod 16 for a defer, 0 for a
       drop
   * - kind
     - [45:44]
     - 0 admit, 1 defer, 2 drop. The value 3 is never sent

A drop is either a drop past the horizon or a table-full drop. The two look the same
at the top ports, and table-full drops are counted separately in FULL_COUNT.

Drain reports
=============

A drain report is accepted at a rising clk edge at which drain_valid and drain_ready
are both high. It declares that the current bucket of queue drain_queue is drained,
and it advances that queue's round by exactly one, modulo 2^16. Any queue can be
reported in any cycle, and two reports of the same queue in consecutive cycles are
legal and advance its round twice.

drain_ready is a register output. It is low during the clk-domain reset and sweep
(section Reset) and for exactly one cycle for each quantum write, because a quantum
write takes the broadcast slot that a report accepted in that cycle would have used.
No accepted report is ever dropped.

Fixed latencies
===============

Edges are rising clk edges. e1 is the edge at which a drain report is accepted, and
a is the edge at which a descriptor is accepted.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - edge
   * - descriptor accepted
     - a
   * - decision register loaded, dec_valid high
     - a+5 (driven until a+6)
   * - drain report accepted
     - e1
   * - round master updated (ROUND reads the new value), broadcast launched
     - e2 = e1+1
   * - every lane holds the new round
     - e5 = e1+4
   * - first decision register of that queue that uses the new round
     - e6 = e1+5
   * - drain_ready low in the cycle that ends at edge t, outside the reset and
       sweep
     - a quantum write is launched at t+1 and every lane holds the new quantum at
       t+4
   * - write response of that quantum write (s_axi_bvalid)
     - after t+1, when the launch register holds the quantum
   * - clk-domain sweep
     - 128 cycles

The timing of a quantum write is therefore that of a drain report accepted at edge
t. The edge t is chosen by the block and is not tied to the AXI handshake. The block
reserves the broadcast slot at edge t-1, two edges ahead of the launch, so drain_ready
is low for exactly one cycle per quantum write.

Register bus
============

The slave follows AXI4-Lite with 32-bit data and 16-bit byte addresses on aclk. At
most one read and one write are outstanding. A new write address is accepted only
after the previous write response has been taken, and the same holds for reads. The
read and write channels are independent, and the write address and data can arrive in
either order or together. A read accepted at the aclk edge at which the later of a
write's address and data is taken, to the same register, returns the value before
the write. Address bits [1:0], s_axi_awprot
and s_axi_arprot are ignored. Unused register bits read 0, and the bits of a write
above a register's fields are ignored.

A response is OKAY (2'b00) or SLVERR (2'b10). The slave answers SLVERR, with read
data 0 and no effect of a write, in these cases:

* an address that is not in the register map, including kind 3 of the COUNT
  registers
* a write to a read-only register
* a write with s_axi_wstrb other than 4'b1111
* a write of a quantum below 16,384

A request whose address (and, for a write, data) has been taken and whose response
has not been given when the clk domain enters reset also ends with SLVERR and read
data 0, whatever its register, but a write that ends so may or may not have taken
effect (section Reset).

Registers
=========

Addresses are byte addresses of 32-bit words. Reset values are those after the
clk-domain reset and sweep. An AXI-domain reset alone changes no register, apart
from a write already handed to the clk domain (section Reset).

.. list-table::
   :header-rows: 1
   :widths: 22 17 8 18 35

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x0000
     - INFO
     - RO
     - 0x0000_4084 at WAYS 4
     - [3:0] WAYS, [7:4] lanes (8), [15:8] queues (64), [31:16] 0
   * - 0x0004
     - STATUS
     - RO
     - 0x0000_0001
     - [0] ready (the clk-domain sweep is done), [31:1] 0
   * - 0x0008
     - TEST_CONTROL
     - RW
     - the tap nearest 2.5 ns at TT in STAGGER_TAP, 4'b1111 in CAPTURE_MASK
     - [2:0] STAGGER_TAP, [7:4] CAPTURE_MASK. Frozen while test_mode is 1
   * - 0x0100 + 4q
     - QUANTUM[q]
     - RW
     - 0x0000_4000 (16,384)
     - [15:0] quantum of queue q, 16,384 to 65,535
   * - 0x0200 + 4q
     - ROUND[q]
     - RO
     - 0
     - [15:0] current round of queue q, from the round master
   * - 0x0300 + 4i
     - FULL_COUNT[i]
     - RO
     - 0
     - [31:0] table-full drops of lane i, modulo 2^32
   * - 0x4000 + 0x400 i + 0x100 k + 4q
     - COUNT[i][k][q]
     - RO
     - 0
     - decisions of lane i, kind k and queue q. Admit (k = 0) and defer (k = 1)
       count in [20:0], drop (k = 2) in [21:0], each modulo its width

q runs from 0 to 63, i from 0 to 7 and k from 0 to 2. Every decision increments the
COUNT word of its lane, kind and queue, and a table-full drop also increments the
FULL_COUNT word of its lane. FULL_COUNT is cleared by the clk-domain reset. A
FULL_COUNT read includes every table-full drop that was on the port before the read
address was accepted, and none after the read data was returned.

Because s_axi_arready is low during the clk-domain reset and sweep, a read of STATUS
that completes with OKAY returns 1.

A QUANTUM write reaches the lanes through the broadcast slot, and its write response
follows the launch (section Fixed latencies). A QUANTUM[q] read returns the quantum
of q as of a clk edge between the read's acceptance and its response, that is the
value of the last write to q launched by that edge. A ROUND read returns the round as
of a clk edge between the read's acceptance and its response. TEST_CONTROL cannot be
changed, by a
write or by a reset, while test_mode is 1. Its use is given in the integration
notes, section Test setup.

A COUNT read returns a count that includes every decision of that lane, kind and
queue that was on the port at least 8 aclk cycles (16 clk cycles) before the read
address was accepted, and none that was on the port after the read data was
returned. A decision in between may or may not be counted. With no decision in the
16 clk cycles before the read address is accepted, the count includes every decision
before the acceptance. Counter reads
never cost a descriptor cycle.

Test mode
=========

While test_mode is 1, every register of the block is clocked by a phase of scan_clk
instead of clk or aclk (the specification, section Scan and test), and the SRAMs are
neither read nor written. The AXI slave then runs on p0, that is on scan_clk, and
normal AXI traffic is not supported. TEST_CONTROL keeps the value it had when
test_mode rose, whatever is written to it and whichever reset is asserted, axi_rst_n
included, and reads back that value after test_mode has fallen, until a clk-domain
reset with test_mode at 0.

Concurrent requests
===================

A lane's results are those of processing its packets one at a time in the order of
acceptance, with the round and quantum values that the timing rules of the
specification, section Round broadcast, assign to each step. The table gives the
outcome of each case in which requests meet on one flow, set, queue, address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - packets of one flow in consecutive cycles
     - The second packet sees the entry as written back by the first (finish round
       and bytes charged), exactly as if they were further apart.
   * - packets of two flows in one set in consecutive cycles
     - Sequential. The second lookup sees the first packet's write-back and its
       access scrub.
   * - a miss and a reclaim in one set in consecutive cycles
     - Sequential. The second packet's choice sees the way taken by the first and
       the ways that the first packet's access scrub invalidated.
   * - a drain report and a packet of the same queue
     - Given in the next table for each stage.
   * - two drain reports of one queue in consecutive cycles
     - Both are accepted. The round advances at e2 and again at e2+1, and each
       lane write follows the next table for its own edge.
   * - a drain report and a quantum write in the same cycle
     - They never share the broadcast slot. The quantum write drops drain_ready for
       one cycle (section Fixed latencies), and a report offered then is accepted at
       a later edge at which drain_ready is high. Each broadcast then acts as on its
       own. Which of the two reaches the lanes first depends on the edge t that the
       block chooses, and the testbench must take it from drain_ready.
   * - a COUNT read and an update of the same word
     - The bounds in section Registers apply. The update is never lost.
   * - a read and a write of one SRAM address at the same edge
     - The SRAM wrapper returns the word as it was before the write. The lanes and
       the counters forward around it, so no effect of this is seen at the ports.
   * - an AXI read of a register accepted at the aclk edge at which the later of a
       write's address and data to it is taken
     - The read returns the value before the write.
   * - a QUANTUM read and a write to the same queue, outstanding together
     - The read returns the quantum of the last write launched by the clk edge that
       it samples (section Registers), that is the old or the new one.
   * - any access during a reset
     - The ready outputs of the port are low, so the access waits (section Reset).
   * - any access in the first cycle after a reset or sweep ends
     - Accepted and served normally.

A drain report of queue q accepted at e1 is written in every lane at w = e1+4. For a
packet of queue q accepted at edge a, the table gives the round R that each step of
the packet uses. "Old" is the round before the report and "new" the round after it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 19 17 15

   * - accepted at
     - register loaded at w
     - hit, miss, reclaim and table-full choice
     - live test of the chosen entry, charge and horizon drop
     - admit or defer, and bucket
     - decision at the port from
   * - e1-1 or earlier
     - S5, or already left
     - old
     - old
     - old
     - e5 or earlier
   * - e1
     - S4
     - old
     - old
     - new
     - e6
   * - e1+1
     - S3
     - old
     - new
     - new
     - e7
   * - e1+2
     - S2
     - old
     - new
     - new
     - e8
   * - e1+3
     - S1
     - new
     - new
     - new
     - e9
   * - e1+4 or later
     - S0, or not yet
     - new
     - new
     - new
     - e10 or later

Where the admit or defer step uses the new round and the finish round F is behind it
((F - R) mod 2^16 of 2^15 or more), F is raised to the new round for the decision
only, so the packet is admitted to the new current bucket. The entry stored in the
table is not rewritten. A horizon drop or table-full drop decided with the old round
stands.

A quantum write follows the same table with t+4 in place of w. The quantum is used
only in the charge, so packets accepted at t+1 or later charge against the new
quantum and earlier ones against the old.

The decisions of queue q at the port in the five cycles that start at e1 to e5 can
therefore still admit to the bucket that the report declared drained, and the queue
manager files them in the queue's current bucket (the specification, section
Drained-bucket window).

Reset
=====

rst_n and axi_rst_n are asynchronous, active low, and each passes its own two-flop
synchronizer in the top, after which every register is reset synchronously. The AXI
domain's synchronizer is cleared by axi_rst_n itself, so its reset is asserted as
axi_rst_n falls and released at the second rising aclk edge after axi_rst_n rises.
The two domains can be reset alone, and either can be released first. rst_n must be
held low for at least 4 clk cycles and axi_rst_n for at least 4 aclk cycles.

Reset of the clk domain
-----------------------

A reset of the clk domain returns every lane, the round master, the counters, the
quanta, FULL_COUNT and TEST_CONTROL to their reset values. After the synchronized
reset releases, the lanes and the top sweep their SRAMs and register arrays for 128
cycles: every flow-table word is written 0, every queue-state word gets round 0 and
quantum 16,384, every round copy gets 0 and every counter word gets 0. The round
master and the quanta shadow take 0 and 16,384 while the reset is asserted.
TEST_CONTROL takes its reset value only while test_mode is 0.

Descriptors and drain reports in flight when the reset takes effect are discarded.
dec_valid is low from the fourth clk edge after rst_n falls until the decision of the
first descriptor accepted after the sweep. A descriptor accepted at one of the four
edges before the reset takes effect may or may not get a decision, and a testbench
must not check those decisions.

The AXI interface keeps running. A write counts as pending once its address and
data have both been taken. A write with only one of them taken waits for the other
and is served normally after the sweep. Every pending request whose response has not
been given when the clk domain enters reset ends with SLVERR and read data 0,
whatever its register. For a request pending at the reset, a response first valid at
the fifth rising clk edge after rst_n falls, or earlier, may still be normal. Every
later one is SLVERR. A write that ends with SLVERR may or may not have taken effect,
except a QUANTUM write, whose queue holds 16,384 after the sweep in either case. A
request accepted after the sweep is served normally.

Reset of the AXI domain
-----------------------

A reset of the AXI domain alone clears the AXI interface logic, that is its channel
state and any outstanding request. Outstanding requests are dropped without a
response. A QUANTUM or TEST_CONTROL write already handed to the clk domain may or
may not take effect. TEST_CONTROL, quanta, rounds, counters and
every lane keep their state, and descriptors,
decisions and drain reports continue without a break.

Ready outputs
-------------

.. list-table:: Ready outputs during a reset
   :header-rows: 1
   :widths: 40 30 30

   * - output
     - clk-domain reset
     - AXI-domain reset
   * - desc_ready[7:0]
     - low
     - unaffected
   * - drain_ready
     - low
     - unaffected
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - low
     - low
   * - s_axi_bvalid, s_axi_rvalid
     - unaffected (a pending request ends with SLVERR)
     - low

Under a clk-domain reset the outputs marked low are low no later than the fourth
rising clk edge after rst_n falls, and stay low until the sweep has ended in every
lane and in the top. They rise between 128 and 160 clk edges after rst_n rises, and
nothing is accepted before. Under an AXI-domain reset they are low while axi_rst_n is
low and until the synchronized reset releases, and the readies rise at the third
rising aclk edge after axi_rst_n rises at the earliest. An access offered while its ready
is low waits, and an access in the first cycle after the ready rises is accepted
normally.

.. list-table:: Reset edges of the block as built (clk edges, rst_n at the pin, simulation)
   :header-rows: 1
   :widths: 50 50

   * - event
     - edge
   * - drain_ready falls
     - 3 after rst_n falls
   * - desc_ready rises
     - 131 after rst_n rises
   * - drain_ready rises
     - 133 after rst_n rises, 2 after desc_ready
