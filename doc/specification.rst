=============================
Garganey-FQA specification
=============================

fqa_top is the fair-queueing admission unit of one egress pipeline of a 51.2 Tb/s
switch. Eight enqueue lanes each accept one 64-bit packet descriptor per cycle at
850 MHz and return one decision per packet: admit to the bucket of the queue's current
round, defer to a later bucket, or drop. Each lane keeps its own flow table, because a
flow always arrives on the same lane. The top advances a queue's round when the queue
manager reports the queue's current bucket drained, broadcasts the new round to every
lane, counts decisions per lane, kind and queue, and serves an AXI4-Lite register bus
at 425 MHz. The kit is ASAP7.

Two lanes form the hardened partition fqa_lane_pair, placed four times in a row
(instances u_pair0 to u_pair3, each with lanes u_lane0 and u_lane1). Lane i of the
block is lane i mod 2 of partition i/2.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 20 12

   * - level
     - instances
     - planned cells
     - trial cells
     - SRAMs
   * - fqa_lane_pair
     - u_pair0 to u_pair3
     - 21,000 each
     - about 19,000 each
     - 10 each
   * - fqa_top, own logic
     - 1
     - 14,000
     - about 24,000
     - 8
   * - whole block
     -
     - 98,000
     - about 100,000
     - 48

The trial cells come from the ORFS synthesis at WAYS 4, see the trial synthesis
run in runs/. A partition has about 17,500 cells there without buffers. The top's own
logic comes out above the plan because the counters alone take about 14,500 cells,
more than the 14,000 planned for the whole top. Their size is that of the eight
read-modify-write pipelines with their 192 pending bits each (section Counters), and
no logic was cut or padded to bring either figure nearer the plan.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - memory
     - macro and wrapper
     - count
     - contents
   * - flow-table way
     - fakeregfile_128x64 in fqa_ram_128x64, 8.36 x 33.6 um
     - WAYS per lane
     - one entry per set
   * - queue state
     - fakeregfile_64x64 in fqa_ram_64x64, 8.36 x 28.0 um
     - 1 per lane
     - round and quantum of each of the 64 queues
   * - counters
     - fakeregfile_64x64 in fqa_ram_64x64
     - 1 per lane, in the top
     - admits, defers and drops of each queue

.. list-table:: Instances in each lane (fqa_lane)
   :header-rows: 1
   :widths: 40 60

   * - item
     - instance
   * - way k of the flow table
     - g_way[k].u_way, macro g_way[k].u_way.u_macro
   * - queue-state SRAM
     - u_qstate, macro u_qstate.u_macro
   * - clock gate of round copy q
     - g_round_copy[q].u_gate

The full path adds the partition and the lane, for example
u_pair2.u_lane1.g_way[3].u_way.u_macro.

WAYS is a localparam of fqa_pkg. It is planned at 4 and is set after the trial
synthesis to the value from 3 to 5 that brings the cell count nearest the plan. The
cell counts are estimates.

The SRAMs are 1R1W macros with both ports on the lane clock. Each is used through its
wrapper, which has its own simulation model because the kit's model does not have the
macro's ports. At a rising edge with the read enable high the read data takes the
addressed word as it was before any write at the same edge, so a read and a write of
one address at one edge return the old word. With the read enable low the read data
holds. A write changes only the bits whose mask bit is 1. In test mode the logic holds
both enables low.

Function
========

Each lane applies round-based fair queueing to the flows of 64 egress queues, with a
horizon of 16 buckets. Every queue q has a round R(q) and a quantum Q(q). A flow is
a pair of queue and flow hash. Its entry in the flow table holds its finish round F
and the bytes B already charged in round F. A packet is charged its length against
the quantum. When the bytes charged reach the quantum the flow's finish round steps
by one. The packet is admitted to bucket R mod 16 when its finish round equals the
queue's round, and is deferred to bucket F mod 16 when F is 1 to 15 rounds ahead. A
packet that would put its flow further ahead is dropped past the horizon. When the
queue manager reports a queue's current bucket drained, the queue's round advances
by one.

The descriptor and decision formats are given in the interface, sections Descriptors
and Decisions. The set index is hash[6:0] and the tag is {queue, hash[23:7]}, so one
hash on two queues is two flows.

Formats
=======

.. list-table:: Flow-table word (64 bits, one per way and set)
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - bits
     - meaning
   * - valid
     - [0]
     - the entry holds a flow
   * - tag
     - [23:1]
     - {queue[5:0], hash[23:7]}
   * - F
     - [39:24]
     - finish round, modulo 2^16
   * - B
     - [55:40]
     - bytes charged in round F
   * - zero
     - [63:56]
     - written 0

.. list-table:: Queue-state word (64 bits, address = queue)
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - bits
     - meaning
   * - R
     - [15:0]
     - current round of the queue
   * - Q
     - [31:16]
     - quantum of the queue, 16,384 to 65,535
   * - zero
     - [63:32]
     - written 0

.. list-table:: Counter word (64 bits, address = queue)
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - bits
     - meaning
   * - admit
     - [20:0]
     - admits of the queue, modulo 2^21
   * - defer
     - [41:21]
     - defers of the queue, modulo 2^21
   * - drop
     - [63:42]
     - drops of the queue, modulo 2^22

Decision rule
=============

Rounds and finish rounds are 16-bit and are compared modulo 2^16. The rule below is
applied to each packet as if the packets of a lane were processed one at a time in
the order of acceptance. The values of R and Q that each step uses are fixed by the
timing rules in section Round broadcast.

1. The set hash[6:0] is looked up. A hit is a valid way whose tag equals
   {queue, hash[23:7]}.
2. On a hit on a live entry, F and B are taken as stored. On a hit on an idle entry,
   the entry restarts at F = R, B = 0.
3. On a miss, the lowest-numbered invalid way is taken, or else the lowest-numbered
   idle way, and it starts at F = R, B = 0 with the new tag. When every way is valid
   and live, the packet is dropped as table-full (kind 2, bucket 0), the table is not
   written, and the lane raises full_drop with that decision.
4. The charge is S = B + length as a 17-bit sum. When S >= Q or S[16] is set, the
   round steps: F = F + 1 and B = S - Q. Otherwise B = S.
5. With D = (F - R) mod 2^16, taken after step 4, a packet with D > 15 is dropped past
   the horizon (kind 2, bucket 0) and the entry is not written, so nothing is charged.
6. Otherwise the entry (valid, tag, F, B) is written back. D = 0 admits to bucket
   R mod 16, and D from 1 to 15 defers to bucket F mod 16.

Every drop carries bucket 0. Every decision echoes the handle, length and queue of its
descriptor.

Live and idle entries
---------------------

An entry is live when it is valid and not behind its queue's round, that is when
(F - R(q_e)) mod 2^16 < 2^15, where q_e is the queue in the entry's own tag. An
invalid way, or an entry with (F - R(q_e)) mod 2^16 >= 2^15, is idle. A packet that
would put its flow more than 15 rounds ahead is dropped and not charged, and R only
grows, so a stored F falls behind its queue's round only when the queue's bucket
drains. From then on the entry is idle until a packet of the flow restarts it.

An entry ahead of the horizon, from 16 to 2^15 - 1 rounds ahead, arises only from a
broadcast that reaches the lane while packets of one set are in flight. For example,
a packet that charges with the new round R' of a broadcast written at its edge a+3
can store F = R' + 15, while the packet one cycle behind it makes its choice with the
older round and sees that entry 16 rounds ahead. Such an entry is live. It is never
reclaimed or scrubbed, and a hit on it charges as usual, after which the horizon test
drops the packet if the entry is still beyond the horizon. Were it taken as idle, it
could be reclaimed or scrubbed, and the flow's next packet would restart at F = R and
overtake the packet already deferred.

Because a set holds flows of several queues, each way is tested against the round of
its own queue, not of the packet's queue. Each lane therefore keeps a register copy
of all 64 rounds at full width (64 x 16 flops), written by every round broadcast and
read by the live test of every way in the cycle before S2. A copy of fewer bits would
mistake idle ways for live ones, so that a set whose ways are all idle drops packets
as table-full. At full width, an idle entry reads as not behind again only after its
queue's round has advanced more than 2^15 times since the entry was last written,
which the scrubbing excludes (section Scrubbing).

Charge
------

Q is at least 16,384 and a length is at most 16,383, so one packet steps a flow's
round at most once. The sum B + length is taken with 17 bits and its carry counts as
quantum spent. With 16 bits, a quantum of 60,000 with 50,000 bytes charged and a
16,000-byte packet would wrap to 464, the round would not step, and the flow would
get about one more quantum. B - Q after a step is below 2^16 because the length is
below Q. A length of 0 charges nothing.

Lane pipeline
=============

A descriptor accepted at edge a (desc_valid and desc_ready high at edge a) is held in
the S0 register from edge a. The table gives, for each stage, the edge at which its
register loads and the work done in the cycle before that edge. There is no stall. A
decision is produced for every accepted descriptor exactly five edges later.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - loads at
     - work in the cycle before
   * - S0
     - a
     - descriptor register, next to the north pins
   * - S1
     - a+1
     - read addresses from S0 (hash[6:0] to every way SRAM, the queue to the
       queue-state SRAM), taken by the macros at a+1
   * - S2
     - a+2
     - the way words and the queue-state word arrive. Tag compare, live test of every
       way against the round copy, hit, reclaim or table-full choice, forwarding of
       entries from S3 and from writes still in flight
   * - S3
     - a+3
     - update loop: forward mux, 17-bit charge, quantum compare, round step, horizon
       compare. The write-back and the access scrub are taken by the way SRAMs at a+3
   * - S4
     - a+4
     - decision kind and bucket
   * - S5
     - a+5
     - decision register and full_drop, next to the south pins

The decision is at the lane's port from edge a+5 to edge a+6, six cycles after the
descriptor, within the required seven.

The S3 loop is one cycle. A packet of the same flow one cycle behind reads its way
before the first packet's write-back, and one two cycles behind reads it at the edge
at which the write-back is taken, so both get the old word. The first takes the
entry from the S3 register and the second from the write in flight. Each packet
therefore sees the table exactly as the packets ahead of it left it, scrub writes
included. The loop holds the forward mux, the 16-bit add with its carry, the quantum
compare, the round step and the horizon compare. It is the lane's critical path,
with a budget of about 950 ps (section Timing budgets).

The packet's own R and Q come from the queue-state word, corrected by the broadcasts
that reach the lane while the packet is in flight.

Round broadcast
===============

The round master in the top holds the 64 rounds in registers, all of which are
written 0 while the clk-domain reset is asserted. A drain report of queue q accepted
at edge e1 is carried as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - e1
     - drain input register takes the report
   * - e2
     - round[q] of the master steps by one (16-bit wrap), and the launch register
       takes {round, q, R'} with the new round R'
   * - e3
     - channel register in the south channel
   * - e4
     - input register of every partition (bcast_valid, bcast_kind, bcast_queue,
       bcast_value)
   * - e5 = w
     - every lane writes R' into the R field of the queue-state word of q and into its
       round copy R(q)

The drain input register holds the queue both in binary and one-hot. The one-hot
copy lets the increment read the round array through an AND-OR tree and drives the
word write enables without a decoder, which keeps the increment within the cycle.

A quantum write from the register file takes the broadcast slot instead. The launch
register takes {quantum, q, Q'} and the lanes write the Q field three edges later,
exactly as for a round. The slot is reserved two edges ahead of the launch, and
drain_ready is low in the cycle in between, whose edge would accept a report that
collides with the quantum. drain_ready is therefore low for exactly one cycle per
quantum write, and the master never drops a report. The message is one per cycle and
one copy serves all eight lanes.

Corrections in flight
---------------------

For a packet accepted at edge a and a broadcast written in the lanes at edge w:

* the hit, miss, reclaim and table-full choice uses the round copy as of edge a+1,
  that is with every write with w <= a+1, for every way
* the live test of the chosen entry is repeated with R as of edge a+3, and the
  charge, including the start value F = R of a restarted or new entry, uses R and Q
  as of edge a+3 (writes with w <= a+3). A chosen entry that was live at the choice
  but whose F has fallen behind the corrected R is restarted at F = R, B = 0
* the horizon drop is decided with that same R and stands
* the admit or defer decision uses R as of edge a+4 (writes with w <= a+4). If F is
  then behind R, that is (F - R) mod 2^16 >= 2^15, F is raised to R for the decision
  only, which admits to the new current bucket. The stored entry is not rewritten
* a packet accepted at a >= w sees the new value in every step

The packet whose decision register loads at edge w or earlier is therefore not
corrected, and every packet whose decision register loads at w+1 or later is. A
packet in S1 at the write edge reads the old queue-state word, so the correction
covers it too. The outcome for a packet in each stage is tabulated in the interface,
section Concurrent requests.

Drained-bucket window
---------------------

A decision of queue q whose decision register loads at edges e1 to e5, so that it is
at the port in the five cycles that start at those edges, can still name the bucket
that the report declared drained. Only an admit can, since a defer to that bucket
would be 16 rounds ahead and past the horizon. The queue manager files such an admit
in the queue's current bucket. Every decision of q whose register loads at e6 or later
uses the new round. Two reports of one queue in consecutive cycles are legal and each
advances the round once, with their windows overlapping.

Scrubbing
=========

An idle entry reads as not behind, and so as live, again once its queue's round has
advanced more than 2^15 times since the entry was last written. Two mechanisms make
sure every idle entry is examined and invalidated well before that.

* Access scrub. In S3 every way other than the one that the packet writes, which was
  valid and idle at the S2 choice, is written invalid. The write changes the valid
  bit only, through the write mask.
* Epoch scrub. Each lane counts round-advance broadcasts of every queue, and every
  2^13 of them (EPOCH_W = 13 in fqa_pkg) ends an epoch. An epoch ends at the edge at
  which the lane writes its 8,192nd round advance (e1+4 of that report). A 128-bit
  vector marks the
  sets accessed by a packet or by a scrub operation in the current epoch. When an
  epoch ends, every set not marked gets a scrub operation, a bubble with that set
  index that passes down the pipeline and invalidates every idle way of the set.
  Cycles in which no descriptor is accepted take pending scrub operations first.
  Every pending operation is done within 128 cycles of the epoch's end, and one that
  cannot wait longer for such a cycle is forced. The lane then drops desc_ready for
  one cycle and sends the bubble. The vector clears at the epoch's end, so the scrub
  operations that follow mark their sets in the new epoch.

Neither mechanism touches a live entry, so an entry ahead of the horizon is kept.

A set is therefore examined at least once in every 2 x 2^13 + 128 = 16,512 round
advances of any queue, because an entry written in one epoch is examined in the next
epoch or by the scrub operations that follow it (at most 128 of them, one per cycle,
and at most one round advance per cycle). An examination that finds an entry not
behind is correct as long as no more than 2^15 advances have passed, so by induction
every idle entry is invalidated before it can wrap into the not-behind range. The
epoch length is the largest power of two that keeps 2 x epoch + 128 below 2^15
(2^14 gives 32,896). It is also long enough that at full load with random hashes
every set is accessed in every epoch. 2^13 advances take at least 2^13 cycles, in
which a lane accepts 2^13 packets over 128 sets, so a set is missed with a
probability of about e^-64. desc_ready then stays high and each lane keeps one
decision per cycle.

Counters
========

The top counts every decision of each lane by kind and queue in that lane's counter
SRAM, and the table-full drops of each lane in a 32-bit register. Each count wraps.
The decision, its kind and queue, and full_drop are taken from the partition outputs
and carried to the counters through registers in the south channel. The event of a
decision whose register loads at edge a+5 is in the counters' event register at a+7,
two edges after the decision is at the port. Each lane's
counter is a read-modify-write pipeline that forwards around the SRAM, so that
updates of one queue in consecutive cycles all count.

A counter read over AXI takes the next read slot of that lane's counter SRAM. The
update it displaces sets a pending bit for its queue and kind (192 bits per lane).
The next update of that queue adds the queue's pending bits and clears them, and a
counter read adds the pending bit of its own queue and kind to the value it returns.
When the update to be displaced finds its bit already set, the read waits one cycle
instead. Counter reads therefore never cost a descriptor cycle, and the throughput is
measured with counter reads running. The bounds on what a read returns are given in
the interface, section Registers.

Registers
=========

The AXI4-Lite slave runs on aclk with 16-bit byte addresses and 32-bit data. The full
register map, the AXI behaviour and the error cases are in the interface, sections
Register bus and Registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - addresses
     - contents
   * - 0x0000 to 0x0008
     - INFO, STATUS, TEST_CONTROL
   * - 0x0100 to 0x01FC
     - QUANTUM of each queue, read from the quanta shadow in the register file
   * - 0x0200 to 0x02FC
     - ROUND of each queue, read from the round master
   * - 0x0300 to 0x031C
     - FULL_COUNT of each lane
   * - 0x4000 to 0x5FFC
     - COUNT of each lane, kind and queue

Partition
=========

Every input and output of fqa_lane_pair is registered next to its pin, except
test_mode, scan_en and clk. rst_n at the partition is the top's synchronized reset,
registered once more in the partition. The broadcast input register is shared by the
two lanes. full_drop is the lane's table-full event, aligned with dec_valid.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - port
     - dir
     - width
     - edge
     - meaning
   * - desc_valid, desc_ready
     - in, out
     - 2, 2
     - north
     - bit j for lane j
   * - desc_data
     - in
     - 128
     - north
     - lane j in bits [64j+63:64j]
   * - clk
     - in
     - 1
     - south
     - clk in func mode, scan_clk phase k in shift for partition k
   * - rst_n
     - in
     - 1
     - south
     - synchronized reset from the top, active low
   * - dec_valid
     - out
     - 2
     - south
     - bit j for lane j
   * - dec_data
     - out
     - 92
     - south
     - lane j in bits [46j+45:46j]
   * - full_drop
     - out
     - 2
     - south
     - table-full drop of lane j, with its decision
   * - bcast_valid, bcast_kind
     - in
     - 1, 1
     - south
     - broadcast message, kind 0 round, 1 quantum
   * - bcast_queue, bcast_value
     - in
     - 6, 16
     - south
     - queue and new value
   * - test_mode, scan_en
     - in
     - 1, 1
     - south
     - test controls
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - south
     - the partition's chains, outputs tied low until scan insertion

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 12

   * - clock
     - source
     - period
     - mode
   * - clk
     - port clk, middle of the south edge
     - 1.176 ns
     - func
   * - aclk
     - port aclk, west edge
     - 2.352 ns
     - func
   * - scan_clk
     - port scan_clk, west edge
     - 10 ns
     - shift
   * - scan_clk_p0 to scan_clk_p3
     - stagger unit in the top
     - 10 ns
     - shift

aclk is clk divided by two in the chip's clock controller, outside the block. It
enters on its own pin with its rising edges aligned to those of clk at the pins, so
that every AXI master and all eight admission units share one phase. The skew between
the two pins is at most 20 ps, which the SDC adds to the uncertainty between clk and
aclk in both directions. The two clocks are timed together, so signals between them
need no synchronizer. A signal from clk to aclk is a level or a toggle, never a
one-cycle clk pulse, because such a pulse can fall between aclk edges. scan_clk is
asynchronous to both.

A clock mux (fqa_clock_mux) selects each clock of the design. Partition k gets
test_mode ? p_k : clk, and the top's own clk and aclk get test_mode ? p0 : clk and
test_mode ? p0 : aclk. Clock gates inside the design (the round copies, the round
master and the quanta shadow) are fqa_clock_gate cells with test enable = test_mode,
so they are open in shift. Each phase has its own clock tree, and the tree builder
must not balance the phases against one another. The SRAM clock pins are driven about
60 ps ahead of the lane's registers (section Timing budgets).

Clock trees
-----------

In each partition the tree builder clocks the registers from the clk pin, and the
SRAMs hang on a branch of their own, a buffer beside each SRAM and one for each
column, with delay buffers that set the SRAMs' lead on the registers' mean arrival.

At the top the tree builder builds the trees behind the muxes of clk and aclk, with
the eight counter SRAMs on a branch of their own as in the partitions. The four
partition muxes and the phase inputs of every mux are kept out of its reach, since it
would otherwise delay the partitions by the whole insertion delay of the top's tree and
balance the phases against one another through the delay line. Each partition mux sits
right below its partition's clk pin, so that the long wires carry clk and the phase to
the mux, and the partition pin is driven by a buffer beside it. Each phase reaches its
muxes over a line of clock buffers of its own, one every 80 um, along the south channel
for a partition and straight across the west region for clk and aclk.

A partition's timing views count its own tree's latency into every arc, so its clk pin
must lead the top's registers by that latency, the mean register arrival of its slow
view. The clk registers, the aclk registers and the four partitions are balanced at the
slow corner in three steps, each within about 10 ps (one delay buffer):

1. Behind each mux, the delay from the mux to the registers is brought to the longest
   of them. This serves both modes, and the SRAMs' lead stays as set.
2. Ahead of each mux's clk or aclk input, the arrival in func mode is brought to the
   latest of them.
3. Ahead of the phase input of the clk, aclk and partition-0 muxes, which all shift on
   p0, the arrival of scan_clk is brought to the latest of them.

The top's route-1 balanced the func arrivals behind the muxes alone. The aclk
registers, whose tree is short and whose pin is near its mux, then took 385 ps of delay
behind the mux, and in shift they were clocked about 230 ps after the clk registers
(flat timing at SS), which cost hold buffers and failed shift hold at the AXI ports.

Reset
=====

rst_n (clk domain) and axi_rst_n (aclk domain) are asynchronous, active-low inputs.
Each passes its own two-flop synchronizer in the top, and every register behind them
is reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Datapath registers without a need for one have no reset term. rst_n passes fqa_sync,
two plain flops. axi_rst_n clears both flops of fqa_reset_sync directly, so the AXI
domain's reset is asserted as axi_rst_n falls and released at the second aclk edge
after it rises. The AXI readies and valids are gated with it, so that no channel
accepts or answers anything from the moment axi_rst_n falls, before the first aclk
edge clears the interface logic. These two flops have an asynchronous reset and are
kept out of the chains.

While the clk-domain reset is asserted, the top writes every word of the round master
to 0 and every word of the quanta shadow to 16,384. After the reset releases, each
lane sweeps its 128 sets (every way written with a zero word) and its 64 queue-state
words (R = 0, Q = 16,384) in 128 cycles, and writes its round copy to 0 through the
same sweep. The top sweeps its eight counter SRAMs to zero in the same time. These
register arrays have no reset term. desc_ready, drain_ready, s_axi_awready,
s_axi_wready and s_axi_arready are low from the edges given in the interface, section
Reset, until the sweep ends, and the top waits for the lanes' sweep including the pipeline delay to the
partitions. Descriptors and drain reports in flight when the reset takes effect are
discarded.

The AXI interface holds every accepted request that waits on the clk domain (a
counter read, a ROUND read, a quantum write waiting for the broadcast slot) in the
aclk domain until it completes. Every request whose address (and, for a write,
data) has been taken and whose response has not been given when the clk domain enters
reset ends with SLVERR, whatever its register (the interface, section Reset of the clk
domain).

A reset of the AXI domain alone clears the AXI interface logic, that is its channel
state and any outstanding request, which is dropped without a response. TEST_CONTROL,
quanta, rounds and counters are clk-domain state and keep their values. The
port behaviour of each reset is given in the interface, section Reset.

Scan and test
=============

The modes are func (test_mode 0, scan_en 0) and shift (test_mode 1, scan_en timed as
a scan port).
Scan flops replace plain flops in the layout database, by a project script, since the
kit's scan_replace fails on ASAP7. In test mode every clock gate is open through its
test enable and the SRAM read and write enables are held low.

Chains
------

Each partition has 8 chains (scan_in[7:0] to scan_out[7:0], tied low in its RTL until
insertion). The top has N = 32 + TOP_CHAINS chains. Bits [8k+7:8k] are the chains of
partition k, and bits [N-1:32] are the top's own. TOP_CHAINS is a localparam of
fqa_pkg. It is 10, so N = 42, because the top's 4,558 flops (trial netlist) in 10 chains
give about 456 flops a chain against 454 to 455 in a partition's chains, and every
chain of the block lies within 10% of the mean length. With 8 the top's chains would
be about 570 flops long, 19% over the mean. The registers of the top that run on aclk are in the
top's chains and shift on p0 like the rest of the top.

Stagger
-------

In shift each partition runs on its own copy of the scan clock, a quarter period
apart, to keep the tester's supply within its limit. p0 is scan_clk, p2 is p0
inverted, p1 is p0 through a tapped delay line of kit delay cells (fqa_delay_line),
and p3 is p1 inverted. Partition k shifts on p_k and the top shifts on p0.

A fixed line would give a quarter period at one corner only, since a line of 2.5 ns
at TT gives about 3.6 ns at SS and 1.9 ns at FF. The line therefore has eight taps,
spread so that one tap lies near 2.5 ns at each corner. It is a chain of 50 stages,
each a kit delay cell followed by an inverter, with a tap every 4 stages from stage
22 and an 8:1 tree of AND-OR cells that selects the tap. Because every stage
inverts, each clock edge passes the rising and falling arcs of the delay cells in
turn, and both edges of p1 get nearly the same delay.

The 3-bit STAGGER_TAP field of TEST_CONTROL selects the tap. It resets to tap 3, the
tap nearest 2.5 ns at TT. The tap for each part is found at test and written by the
test program before test. At the capture gates tap 0 at SS and tap 6 at FF come
nearest 2.5 ns, and at the registers, which the chains see, tap 0 at SS and tap 5 or
6 at FF (see the stagger table below). Shift timing is signed with the tap select free,
so every tap is timed.

.. list-table:: Tap delays, p0 to p1 at the capture gates, in ns (routed top, extracted wires, mean of rise and fall)
   :header-rows: 1
   :widths: 16 28 28 28

   * - tap
     - SS
     - TT
     - FF
   * - 0
     - 2.47
     - 1.63
     - 1.16
   * - 1
     - 2.95
     - 1.94
     - 1.39
   * - 2
     - 3.42
     - 2.25
     - 1.61
   * - 3
     - 3.89
     - 2.56
     - 1.83
   * - 4
     - 4.37
     - 2.88
     - 2.06
   * - 5
     - 4.85
     - 3.19
     - 2.29
   * - 6
     - 5.34
     - 3.52
     - 2.52
   * - 7
     - 5.75
     - 3.79
     - 2.71

These figures come from scripts/tap_delays.tcl on the routed top (route-1).

The stagger that the chains see adds the phase lines from the capture gates to each
partition's clock mux and the partitions' own trees. make phase-arrivals measures it at
every register of the block, for every tap at each corner. p2 and p3 trail p0 and p1
by about half the scan period. The reset tap gives 2.68 ns at TT, within one tap step
(0.31 ns) of a quarter period, as make phase-arrivals requires. At the registers tap 2
(2.35 ns) comes nearer 2.5 ns at TT than the reset tap does. At SS tap 0 comes nearest
(2.58 ns), and at FF taps 5 and 6 lie 0.12 and 0.11 ns either side of 2.5 ns.

.. list-table:: Stagger, p1 at partition 1's registers after p0 at partition 0's, in ns (top route-12, mean arrivals with extracted wires)
   :header-rows: 1
   :widths: 16 28 28 28

   * - tap
     - SS
     - TT
     - FF
   * - 0
     - 2.58
     - 1.71
     - 1.23
   * - 1
     - 3.07
     - 2.03
     - 1.46
   * - 2
     - 3.56
     - 2.35
     - 1.69
   * - 3
     - 4.06
     - 2.68
     - 1.93
   * - 4
     - 4.53
     - 2.99
     - 2.15
   * - 5
     - 5.00
     - 3.31
     - 2.38
   * - 6
     - 5.49
     - 3.63
     - 2.61
   * - 7
     - 5.92
     - 3.91
     - 2.81

Lockup latches
--------------

No chain passes from one phase to another, so the block needs no lockup latch. Each
partition's chains run from its own scan ports through its own flops on its own phase,
and the top's chains run through the top's own flops, which all shift on p0, those on
aclk included. The tester drives and strobes the ports of partition k's chains
(scan_in[8k+7:8k] and scan_out[8k+7:8k]) against phase k, and those of the top's
chains against p0, as the integration notes state. The chain script traces every
flop's clock back to its phase root and stops on a flop of any other phase, where a
lockup latch would be needed. Hold must be met in shift at SS and FF.

Scan enable
-----------

scan_en reaches the SE pin of every scan flop and the capture gate of every phase. It
is timed in shift as a scan port, with the tester's 4 ns against each phase's
reference, at the SE pins of that phase and at its capture gate. The capture gates
are clocked by scan_clk ahead of the phase clocks, so the constraints keep each gate
to its own phase's delay and cut it from the other three. The flow's hold repairs
time scan_en with the zero minimum too, and the scan stage puts buffers between the
port and the SE pins, so that the pins nearest the port meet hold with delay shared
by every pin rather than with hold buffers at the flops.

The four phases' edges lie a quarter period apart, so no 4 ns window after one
scan_clk edge keeps clear of them all. The test program therefore changes scan_en
only in a scan_clk period without a rising edge, with scan_clk held low, from 0 to
4 ns after phase 0's reference of the rising edge that is left out. With the tap
nearest 2.5 ns, the change then comes at least 2.5 ns after the last edge of every
phase (p3's, a quarter period after scan_clk falls) and at least 6 ns before its next
edge. Each phase's own check covers a change from 0 to 4 ns after its edge with the
next edge 10 ns later, that is at least 0 ns after the last edge and 6 ns before the
next, so it covers this window too. The capture gate of the phase selected for
capture opens at its next edge after the change, and the others stay closed. Flat
timing reports the worst setup and hold of scan_en for each phase and the spread of
its arrival over the phase's pins.

Frozen test control
-------------------

The stagger tap and the 4-bit capture mask (TEST_CONTROL, fields STAGGER_TAP and
CAPTURE_MASK) are kept out of the chains. Their clock passes through a clock gate
whose enable is !test_mode & (reset | write of TEST_CONTROL) and whose test enable is
tied low, so that neither a write nor a reset can change them while test_mode is 1.
Without this, shifting could overwrite the tap and make p1 and p3 glitch. Because the
enable is not a constant in func mode, the func timing mode carries clk through the
gate and times the paths from the mask to the capture gates.

Shift and capture
-----------------

Shift is timed with scan_en free. A path between two phases is a functional path,
which shift never captures because scan_en is 1 whenever the phases pulse, so the
shift constraints cut these paths. The broadcast paths from the top's registers on p0
into partition 1 on p1, about 2.5 ns later, could not meet hold. Capture is not
a signed timing mode. Each phase k passes through a clock gate whose enable is
scan_en | CAPTURE_MASK[k], so with scan_en low only the phases selected by the mask
pulse. Capture pulses one phase at a time, that is the test program sets a single bit
of CAPTURE_MASK for each capture. Because the mask is frozen while test_mode is 1, a
change of the captured phase needs test_mode low and a new TEST_CONTROL write.

Floorplan
=========

The die is a strip of 584.1 x 115.6 um (5.05:1, planned at about 560 x 112 um)
between the ingress crossbar to the north and the queue manager to the south. From
west to east it holds the top's west region (82.9 um), then partitions 0 to 3, each
with a channel of 8.64 um on its west side. A south channel about 10 um tall runs from the west region under the four
partitions. It carries the broadcast, the counter events, scan, resets, test controls
and the partitions' clocks to their south edges, with the top's repeaters and
pipeline registers. Horizontal top-level wiring cannot pass over a partition, since
M7, the top's only layer above the partitions, is vertical.

.. list-table:: Pin edges of the die
   :header-rows: 1
   :widths: 15 55 30

   * - edge
     - ports
     - pins
   * - north
     - desc_valid, desc_ready, desc_data, each lane above its own logic
     - 528
   * - south
     - clk (middle), dec_valid and dec_data below each lane, drain_* below the west
       region
     - 385
   * - west
     - aclk, rst_n, axi_rst_n, s_axi_*, scan_clk, test_mode, scan_en, scan_in,
       scan_out
     - 210 at N = 42

The west region holds the round master, the counters with their eight SRAMs, the
register file, and the clock and test control. The partitions route on M1 to M6 and
the top on M1 to M7. M8 and M9 carry only the power grid.

Inside a partition, lane 0 takes the west half and lane 1 the east half as its mirror
image. Every SRAM stands upright, because all its pins lie on one long side on M4. At
WAYS 4 each lane has an outer column of two way SRAMs and the queue-state SRAM
(95.2 um) flush with the partition's outer edge, and a centre column with the other
two way SRAMs at the partition's centre line. At WAYS 5 the centre column holds three
ways. The pins of every SRAM face the lane's logic between its two columns. The
macro's pins are on its west side in R0, so lane 0's outer column and lane 1's centre
column are placed MY, and lane 0's centre column and lane 1's outer column R0.
Descriptors enter at the top of the lane's logic and decisions leave at its bottom.
The partition's desc pins are on its north edge and every other pin on its south
edge, where the south channel reaches it.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - level
     - grid
     - drop at 1x load
   * - fqa_lane_pair
     - M1 and M2 rails, M5 vertical and M6 horizontal straps. The M6 straps are the
       partition's supply pins
     - 0.6%
   * - fqa_top
     - the same lower grid in the west region and the channels, M7 straps over the
       die, M8 and M9 meshes fed from bumps
     - 1.8%

In a partition the M5 straps stand in pairs (VDD and VSS, 0.12 um wide, 0.072 um
apart). Each stretch of rows between two SRAM halos, or between a halo and the core's
edge, has its own pairs, the first and last 0.3 um inside its ends and the rest at a
pitch cut down from 5.4 um to fit (5.241 um across each lane's logic). Every rail is
therefore fed at both ends. Rails fed from one end beside an SRAM column, where the
clock buffers of the SRAMs stand, drew 0.94% on the first routed layout at 116.64 um,
and a strap that comes within a few hundredths of a micron of a halo is cut by the
grid generator over the whole column.

The requirement is a static drop within 3% per rail at 1.25 times the heavier load.
The drop is linear in the load, so the limit at the measured load is
3% / 1.25 = 2.4%. The partition's drop and the top's drop add along the path from a
bump to a cell, so the two shares sum to 2.4%. The top takes three quarters of it,
because its current flows laterally over M9, M8 and M7 for up to half the distance
between bumps of one rail and carries the whole die's current, while a partition's
current flows only from the nearest M6 strap through M5 to the M1 rails.

Bumps stand at a 50 um pitch with VDD and VSS alternating in a checkerboard, so each
rail's bumps are 70.7 um apart and each bump feeds about 5,000 um2. The macros alone
draw 8 x (4 x 2.5 + 1.2) + 8 x 1.2 = 99.2 mW at WAYS 4, about 1.6 W/mm2 over the die.
A stock-density M8 and M9 mesh would give the top about 2.8% at 1x, so no signal uses
M8 or M9, the top fills them with power straps, and each bump is fed over its pad's
footprint. An IR run on the floorplan with the macros' power confirms the split before
placement. If it shows the split to be wrong, the split is revised with the sum kept
at 2.4%.

The functional load is the sustained workload: the testbench's workload run on the
final netlist gives each instance's power, as sign-off's power check reports it. The
shift load is a random-fill shift at 100 MHz on the netlist with every clock gate
open, modelled by every input and register output toggling in half the scan clock's
cycles. Macros count 2.5 mW (128x64) and 1.2 mW (64x64) in func and 0.1 mW in shift,
in place of their Liberty's placeholder power, so every drop figure is an estimate.
Sign-off adds its macro power to what the macro's Liberty states, so it reads a
run-time copy of the kit's view without the placeholder power. The heavier of the two
loads sets the drop. Sign-off measures the functional drop at each level, and a
project script measures the shift drop and the combined drop at 1.25 times the heavier
load, with the same grid model and the same per-instance power as sign-off in func.

The routed levels give the static drops below at 1x, from make ir-routed in the make
signoff run of commit 8e5e7d9 (both levels' route-12). Func takes each instance's
power from the workload as each level's sign-off run reports it, and shift the
random-fill load. The top's figures include the partitions' current and feed the grid
from the bumps, so they read higher than sign-off's own check, which feeds the M9 pins
everywhere (0.78% in func, signoff-18). The partition's sign-off reads the same as
the script (signoff-17). All figures rest on the specification's SRAM power and
are estimates.

.. list-table:: Static IR drop at 1x (VDD / VSS)
   :header-rows: 1
   :widths: 16 10 14 14 14 32

   * - level
     - mode
     - power (mW)
     - current (mA)
     - drop (%)
     - worst node (um)
   * - fqa_lane_pair
     - func
     - 29.2
     - 41.7
     - 0.310 / 0.289
     - clock buffers at (77.4, 30.8) / (76.8, 30.5)
   * - fqa_lane_pair
     - shift
     - 2.7
     - 3.9
     - 0.064 / 0.047
     - (81.5, 64.8) / (83.2, 57.5)
   * - fqa_top
     - func
     - 134.8
     - 192.6
     - 1.314 / 1.313
     - partition 3 at (525.7, 60.0) / (525.7, 59.6)
   * - fqa_top
     - shift
     - 14.6
     - 20.8
     - 0.142 / 0.189
     - an SRAM at (31.3, 112.9) / a delay line clock buffer at (29.1, 31.1)

Func is the heavier load at both levels. With the two levels' drops added at 1.25
times it, the block reads 2.03% on VDD and 2.00% on VSS against 3%. The VDD drop maps
of both levels in func are among the runs' pictures.

Timing budgets
==============

Setup is signed at SS (0.63 V, 100 C), and hold at SS and FF, in func and shift
modes, with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - clk period
     - 1.176 ns
   * - aclk period
     - 2.352 ns
   * - scan_clk and phases, shift
     - 10 ns
   * - uncertainty, every clock
     - 35 ps setup, 10 ps hold
   * - uncertainty between clk and aclk, both directions
     - 55 ps setup, 30 ps hold (20 ps pin skew added)
   * - OCV
     - 5% on cells and nets, 10% on the SRAM instances, whose Liberty is
       typical-only
   * - desc_valid, desc_data input delay
     - 530 ps
   * - drain_valid, drain_queue input delay
     - 590 ps
   * - dec_valid, dec_data output delay
     - 470 ps
   * - s_axi_* input and output delay, against aclk
     - 1,100 ps
   * - scan ports, shift
     - 4 ns
   * - SLVT cells
     - at most 25% of cells
   * - hold buffers
     - under 8% of cell area

Every port of a partition is registered next to its pin, so a path from a die pin to
a partition register holds only the top-level wire and its repeaters besides the port
budget.

Port budgets count from the mean clock arrival at the registers of the port's clock.
The top's sign-off times the partitions by their timing models, so that mean is taken
over the top's own registers. Flat timing of the whole block sees every register and
takes the mean over all of them, the partitions' included. The two references cannot
be made one without changing how sign-off picks its reference, so both are kept, and
flat timing prints the offset between them (flat_func_slow_reference_offset_ps_clk and the
like). A port path that passes in one and fails in the other by less than that offset
is a matter of reference, not of layout.

In shift mode no register samples a functional input, because scan_en at 1 makes
every scan flop take SI, and the registers kept out of the chains that these inputs
reach have their clock stopped by test_mode. The shift constraints therefore bound each functional input at
4 ns from the pin to its register without a hold check, as for an asynchronous input.
Flat timing shows that every register that these inputs reach takes SI or is stopped,
and the scan shift simulation drives them with random values throughout the shift.
In func mode no register samples a scan output, so its setup is timed in shift only,
and flat timing shows that every path to scan_out starts at the last register of its
chain.

axi_rst_n reaches the five AXI readies and valids through the asynchronous clear of
the AXI reset synchronizer, and that path must meet the AXI outputs' 1,100 ps budget
in func mode. OpenSTA leaves preset and clear arcs off, so sign-off does not time it.
Flat timing turns them on in func mode at SS and holds every path from a port through
an asynchronous clear or preset to an output to that output's budget.

The S3 loop has about 950 ps for logic. The kit's DFFHQNx1 at SS has a clock-to-output
delay of 66 ps unloaded and a setup time of 30 ps (OpenSTA on the SS Liberty), which
with the 35 ps uncertainty leaves 1,045 ps. The 5% late derate on a path of about
1,000 ps takes about 50 ps, and the loaded clock-to-output and the clock tree's
unshared part take about 40 ps more, which leaves about 950 ps.

The SRAM read path is timed from the macro's clock pin, which is driven about 60 ps
ahead of the lane's registers. With the Liberty's clock to read data of 218 ps, the
read data arrives about 160 ps after the lane's clock edge. The same lead meets the
macros' 50 ps hold at FF without delay buffers, with about 15 ps of slack. The SRAM
Liberty is typical-only, so these SRAM figures are estimates.

Sizes and margins
=================

Partition height
----------------

The partition's height is set by its tallest macro column with its halos:

  H_p = L_col + 2 m

where L_col is the stacked height of the column and m the halo and row margin at
each end, about 2.4 um. The outer column holds two 128x64 macros and the 64x64 macro,
L_col = 2 x 33.6 + 28.0 = 95.2 um, which gives H_p of about 100 um at WAYS 4. At
WAYS 5 the centre column of three ways is the tallest, L_col = 3 x 33.6 = 100.8 um,
and H_p is about 106 um.

Die height
----------

  H_die = H_p + H_south + m_north

with the south channel H_south of about 10 um and a north margin m_north of 5.4 um,
115.56 um at WAYS 4. The north margin holds the buffers of the 520 descriptor inputs,
since every port must have a buffer and the taps keep 2 um free around each
partition, and 3.4 um of rows beyond that. A margin of 2.16 um, as first planned, left
no row above the partitions, and those buffers could not be legalized.

Partition width
---------------

The partition is sized so that it lands at 53% utilization (cells, taps and macros
over its core) after scan insertion, repair and the clock tree. Scan adds 11 to 13%
to the trial netlist's cell area and repair and the tree add 8 to 24%, so the routed
cell area is taken as 1.3 times the trial area (1.12 x 1.16). With A_trial the
partition's cell area in the trial netlist, see the trial synthesis run in runs/:

  W_p = (1.3 A_trial + A_tap + A_macro) / (0.53 H_p)

where A_tap is the area of the tap cells and A_macro that of the SRAMs.
A_macro = 2 x (4 x 8.36 x 33.6 + 8.36 x 28.0) = 2,715 um2 at WAYS 4 and 3,277 um2 at
WAYS 5. At the planned 21,000 cells this gives about 108 um. The width is set once
more from the first routed run.

Die length
----------

  L_die = W_west + 4 W_p + 3 c

with the west region W_west of about 100 um and channels c of at most 10 um,
100 + 4 x 108 + 3 x 10 = 562 um, that is about 560 um and 5:1 against the 112 um
height.

The first routed partition, at 120.96 um wide, came to 51.0%, because its cells and
taps grew 1.22 times from the trial netlist (2,798 to 3,414 um2) and not 1.3 times.
The width is therefore set with 1.22 in place of 1.3 and A_tap left in the growth:

  W_p = (1.22 A_trial + A_macro) / (0.53 H_p) = 116.38 um

rounded up to the 0.432 um grid, 116.64 um (11,652 um2 with H_p = 99.90 um). The
routed partition at that width comes to 53.2%. The west region stays at its SRAM
columns' minimum of 82.944 um, and each partition has a channel of 8.64 um on its west
side, so the die is 82.944 + 4 x (8.64 + 116.64) = 584.064 um long and 115.56 um tall,
67,494 um2 and 5.05:1.

South channel
-------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - nets along the south channel
     - count
   * - broadcast (valid, kind, queue, value)
     - 24
   * - counter events, 8 lanes x (valid, kind, queue, full_drop)
     - 80
   * - partition chains, 4 x (8 in + 8 out)
     - 64
   * - partition clocks, resets, test_mode, scan_en
     - about 12
   * - total
     - about 180

In 10 um the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) offer 208 and
156 tracks, and M2 (36 nm) another 277 where the cells leave it free, against about
180 nets.

Timing targets of the flow
--------------------------

Every stage that ends the flow at a level must meet 6 ps of setup at SS and 6 ps of
hold at FF, each timed with its corner alone as sign-off times it, or the build stops
there. Two builds of release 1.0's inputs, whose detailed routes differed, read
sign-off setup of +9.1 and +4.1 ps and hold of +8.8 and +4.1 ps at the top, so a build
can move by about 5 ps on a change of routing alone, and 6 ps keeps such a move above
zero.

Routing every wire again after a repair gives back part of what the repair reached:
3.2 ps of setup and 3.3 ps of hold on the partition, and 2.5 to 6.8 ps of setup on the
top's post-route stage. The post-route setup repairs therefore aim at 15 ps
(6 + 6.8, rounded up), ahead of the last full routing of each level. The partition's
post-route hold repair aims at 12 ps (6 + 3.3, with the few picoseconds that a
partition loses in the block's flat timing).

The top's last repair stage routes only what it changes. The split clock leaves are
routed and extracted first, then the repairs are timed on that extraction, with only
their own nets estimated, and the detailed router lays out those nets while every
other net keeps its wires. The margins above still apply to it.
