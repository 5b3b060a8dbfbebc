============================
Garganey-FQA design review
============================

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and who worked concrete cases through it. Rows R1 to R12 are the faults
found then. Rows S1 to S6 are a second set of cases worked through the corrected
plan, and row S7 was found while the lane was checked against it. Rows C1 to C17 were
found by reading the routed levels and their runs against the specification. Every fix is in the
specification, and no requirement was eased. "open" marks a covering test or run that
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flow stands at F = 40 with R = 40. Bucket 8 drains and R becomes 41. The
       flow's next packet does not step, so F - R = 0xFFFF, and it is dropped
       uncharged, as is every later packet of the flow. An entry idle for 2^15
       rounds also reads as ahead of R.
     - high
     - An entry is live only when it is valid and not behind its queue's round,
       (F - R) mod 2^16 < 2^15 (see S7). A hit on an idle entry restarts it at F = R
       with nothing charged. The correction in flight raises F to the new round.
     - drain run, wrap run
   * - R2
     - Set 5 holds a live flow of queue 1 (F = 7, R(1) = 7) and a dead one of
       queue 2 (F = 300, R(2) = 900). A miss on queue 5 (R(5) = 200) tests both
       against R(5), so the live flow is reclaimed and the dead one kept.
     - high
     - Every way is tested against the round of its own queue, from a register copy
       of the 64 rounds in each lane, 16 bits wide (see S2). The live test is that
       of S7.
     - sets run
   * - R3
     - With the drain input register, increment, launch, channel register and
       partition input register in turn, the copies are written at edge 6. A packet
       of that queue in S1 reads the old word at the write edge, escapes the
       correction in S2 to S4, and is admitted to a drained bucket.
     - high
     - Increment and launch share edge e2, so the copies are written at e5, and the
       correction covers S1 to S4.
     - drain run
   * - R4
     - With aclk divided inside the block and its phase only on an output, a reset
       on the other clk parity puts the AXI master's clock 1,176 ps off, leaving
       76 ps of the 1,100 ps budget, and eight blocks can disagree.
     - high
     - aclk enters on its own pin, aligned with clk at the pins, and the AXI ports
       are timed against it.
     - signoff timing in func mode. Every testbench run drives aclk as clk divided
       by two
   * - R5
     - Quantum 60,000, 50,000 bytes charged and a 16,000-byte packet. The 16-bit sum
       wraps to 464, the round does not step, and the flow gets about one more
       quantum.
     - high
     - The charge is a 17-bit sum, and its carry counts as quantum spent.
     - flow run
   * - R6
     - Three 128x64 macros stack to 100.8 um in a 96 um partition. At WAYS 5 the
       196 um of macros do not fit two 96 um columns.
     - high
     - The partition height follows its tallest column, with two ways and the
       queue-state macro (95.2 um) at the outer edge and the other ways at the
       centre line. About 100 um at WAYS 4 and 106 um at WAYS 5, the die about
       112 x 560 um.
     - flow floorplan check
   * - R7
     - Only clk had a test mux. The registers on aclk then shift at half the rate or
       not at all, lose bits, and are unclocked in shift.
     - high
     - Each of the top's clocks, aclk included, has a test mux that selects p0 in
       shift.
     - scan shift simulation of both levels' routed netlists (make scan-shift)
   * - R8
     - A clk-domain reset alone writes every quantum to zero through the sweep, so
       new flows step rounds at once, and the AXI slave accepts writes during the
       reset that the sweep then overwrites.
     - high
     - The sweep writes the default quantum of 16,384. The AXI ready outputs stay
       low from the start of the reset to the end of the sweep.
     - clk_reset run, axi_reset run
   * - R9
     - The macros alone draw 99.2 mW, about 1.6 W/mm2 over the die. With each rail's
       bumps 70.7 um apart in a checkerboard and a stock-density M8 and M9 mesh, the
       top's drop comes to about 2.8% at 1x load against its share of 1.8%.
     - high
     - M8 and M9 carry no signals, the top fills them with power straps, and each
       bump is fed over its pad's footprint. An IR run on the floorplan with the
       macros' power confirms the split before placement, and a wrong split is
       revised with the sum kept at 2.4%.
     - floorplan IR run, signoff IR at both levels, IR of the routed levels in
       both modes and the combined 1.25x figure (make ir-routed)
   * - R10
     - Sizing the core from the trial netlist at 53% ignores the 11 to 13% that
       scan adds and the 8 to 24% that repair and the clock tree add, so the routed
       utilization comes to 58 to 63%.
     - medium
     - The partition is sized for 1.3 times the trial netlist's cell area and is
       resized once from the first routed run.
     - flow floorplan check on the placed partition, utilization of the routed
       partition (make check-routed)
   * - R11
     - A fixed delay line of 2.5 ns at TT gives about 3.6 ns at SS and 1.9 ns at FF,
       so the stagger is a quarter period at one corner only.
     - medium
     - A tapped line with its tap in a register kept out of the chains, reset to the
       tap nearest 2.5 ns at TT. Shift timing is signed with the tap select free.
     - signoff timing in shift mode at SS and FF. Tap table in the specification,
       from the routed line (scripts/tap_delays.tcl)
   * - R12
     - Holding a lane for each counter read, software that polls one lane's
       counters every four cycles takes one descriptor in four from that lane,
       against one packet per lane per cycle.
     - medium
     - A displaced update sets a pending bit (192 per lane), which the next update
       of that queue or the read itself adds. A read waits one cycle when its bit
       is already set.
     - workload run, registers run
   * - S1
     - After the queue manager reports a queue's bucket drained, the decisions of
       that queue at the port in the next five cycles can still admit to that
       bucket.
     - high
     - The window is specified, and the queue manager files such admits in the
       queue's current bucket.
     - drain run
   * - S2
     - The 8-bit live test mistakes idle ways for live ones, so a set whose ways
       are all idle drops packets as table-full. A 16-bit test alone wraps, and an
       idle entry reads as live again after enough rounds of its queue (65,521 with
       the test of R1, more than 2^15 with that of S7).
     - high
     - A full 16-bit round copy, and the access scrub and epoch scrub, which examine
       every set at least once in 2 x 2^13 + 128 = 16,512 round advances, below the
       2^15 after which an idle entry would read as not behind.
     - sets run, wrap run
   * - S3
     - Shifting can overwrite the stagger tap register, so p1 and p3 glitch while
       the chains shift.
     - high
     - The tap register and the capture mask are clocked through a gate whose
       enable is !test_mode and whose test enable is tied low, so their clock stops
       while test_mode is 1.
     - test_control run (tap frozen in test mode), scan shift simulation with random
       AXI writes on the bus throughout the shift
   * - S4
     - The skew between the clk and aclk pins is missing from the sign-off of the
       transfers between the two clocks.
     - medium
     - Integration allows at most 20 ps of skew between the pins, and the SDC adds
       it to the uncertainty between the two clocks in both directions.
     - signoff timing
   * - S5
     - A clk-domain reset can leave an accepted AXI request without a response, so
       the master hangs, and s_axi_wready was not held low.
     - high
     - Requests are held in the aclk domain and end with SLVERR when the clk domain
       resets first. s_axi_wready is low with the other ready outputs.
     - clk_reset run
   * - S6
     - In shift with scan_en free, the broadcast paths from the top on p0 into
       partition 1 on p1, about 2.5 ns later, cannot meet hold.
     - high
     - Shift is timed with scan_en at 1. Capture pulses one phase at a time through
       the capture mask.
     - signoff timing in shift mode
   * - S7
     - A packet charges with the round R' of a broadcast written at its edge a+3 and
       stores F = R' + 15. The packet behind it makes its choice with the older
       round, sees the entry 16 rounds ahead, takes it as idle and reclaims or
       scrubs it, so the flow's next packet restarts at F = R and overtakes the
       first.
     - high
     - An entry is live when it is valid and (F - R) mod 2^16 < 2^15, so an entry
       ahead of the horizon is never reclaimed or scrubbed. A hit on it charges as
       usual, and the horizon test drops the packet if the entry is still beyond
       the horizon. The scrub
       epoch is 2^13 round advances, so every set is examined within 16,512
       advances, against 2^15.
     - sets run
   * - C1
     - The partition was sized for 1.3 times the trial netlist's cell area and
       routed at 51.0% against 53%, and the utilization checks accepted 0.48 to
       0.58, which passes a partition a third larger than planned.
     - medium
     - The growth is taken from the first routed run (1.22 with taps), the partition
       is 116.64 um wide, and both checks hold 53% within one point, the placed one
       with the placed cells projected by their measured growth to routing (1.09).
     - make check-routed, the CI floorplan check (both fail on route-6 at 0.510, and
       pass on route-7 to route-9 at 0.531 placed and 0.532 routed)
   * - C2
     - In shift the descriptor inputs of partitions 1 to 3 missed hold by up to
       188 ps against the partition's clock pin, and the AXI inputs by 10.6 ps in
       flat timing, though no register samples a functional input with scan_en
       at 1.
     - medium
     - The shift constraints bound every functional input at 4 ns without a hold
       check. The integration notes say how the ports must behave around a capture
       pulse.
     - flat timing proof (on the top's route-9, all 2,174 endpoints that the inputs
       reach take SI or are stopped), scan shift simulation with random functional
       inputs
   * - C3
     - The func constraints set a 470 ps setup budget at scan_out, which nothing
       samples in func mode, and flat timing's worst func path ended there.
     - low
     - Setup to scan_out is dropped in func mode with its reason.
     - flat timing proof (on the top's route-9, all 42 paths to scan_out start at
       their chain's last register)
   * - C4
     - Hierarchical and flat timing took different port references (the top's own
       registers against every register of the block), about 20 ps apart.
     - low
     - Both references stay, because sign-off picks its own, and flat timing prints
       the offset between them. The partitions' boundary paths are compared between
       the two in the closure record.
     - make flat-timing, make boundary-timing (both pass on route-12)
   * - C5
     - Slew at 6 top pins passed in the flow's extraction and failed at sign-off.
     - medium
     - The extractions agree (the partition's sign-off SPEF equals the flow's). The
       post-route slew repair could not buffer nets that end on the held output
       buffers, and now releases them for that repair alone.
     - signoff electrical (passes on the top's route-9, worst 0.297 ns)
   * - C6
     - The flow repairs hold in func mode only, so a shift-mode port path gets no
       repair.
     - medium
     - After C2 no shift path is left to the ports' hold. Register-to-register shift
       paths are repaired, because the flow frees scan_en. The top's repair at FF holds
       test_mode at 0 for run time, so its SI paths are repaired on clk and aclk over
       the tree below the muxes that phase 0 also takes, with the 30 ps hold
       uncertainty between the two clocks against 10 ps in shift.
       The top's fix stage repairs the partitions' scan inputs through an equivalent
       check on clk, timed from the partition's clock pin. Sign-off's clock
       reconvergence credit on the phases stops at the capture gate, so the stage
       measures shift hold at SS with the shift constraints on its own database and
       makes each of these inputs stricter by what the check on clk reads better
       (4.7, 13.6 and 20.8 ps on partitions 1 to 3 of fix-1).
     - signoff slack in shift mode (fix-1: partition 1's 9 misses of up to 93.4 ps
       cleared, 2 scan inputs of partition 2 at -17.6 ps at SS; route-11 with the
       calibrated stage: shift hold passes, signoff-16; route-12: signoff-18)
   * - C7
     - The stagger rests on the delay line, and only the tap delays at the capture
       gates were measured.
     - medium
     - The phase arrivals at every partition's registers are measured for every tap
       at SS, TT and FF.
     - make phase-arrivals (passes on route-11 and route-12 at SS, TT and FF)
   * - C8
     - Partition hold is +7.7 ps at FF and flat func hold +5.5 ps, which leaves
       little room.
     - low
     - The post-route stage keeps its 12 ps hold margin. It read the SDC before the
       extraction, so the ports' reference register was picked on unannotated wires,
       3.1 ps later at FF than sign-off's, and read route-12's hold at +8.7 ps against
       sign-off's +5.6 ps. The stages now read the extraction first, and the last stage
       before GDS (final_fast) fails under 6 ps of hold at FF, timed as sign-off times
       it.
     - signoff slack, make flat-timing, the final_fast stage (route-12's partition
       fails it at +5.6 ps)
   * - C9
     - 39 lane pins (desc_ready[2:0], dec_valid[7:4] and some dec_data bits of lanes
       4 to 7) stood near the middle of the die, far from their lanes, because the
       port placer moved pins that the floorplan had placed but not fixed.
     - medium
     - The lane pins are placed FIRM over their partition pins.
     - make check-pins (the top's abstract against the pin plan)
   * - C10
     - OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at
       1, so with the shift constraints 2,081 of a partition's 3,633 SI pins had no
       hold check in the project's own timing scripts, and the phase means left out
       every gated register.
     - medium
     - Flat timing and the phase arrival script make such pins don't-care, so the
       gates pass the clock. Sign-off times these registers on its own.
     - make flat-timing fails on any SI pin without a hold check, and on the layout
       with the held pins left as constants
   * - C11
     - The scan shift simulation ran without delays, so neither the stagger nor the
       clock skew along a chain was exercised.
     - low
     - The shift also runs with the routed netlist's delays from an SDF at SS and FF.
     - make scan-shift-timed (the partition, and the top on fix-1 and route-12 at SS
       and FF with each chain driven and strobed against its own phase)

   * - C12
     - Clock slew at TT reached 72.0 ps (at most 60 ps) at 11 registers of one top
       leaf, whose 30 registers lay in two groups 14.4 um apart, the far one reached
       over M2 and M3.
     - medium
     - The top's fix stage splits every leaf over 55 ps at TT at the widest gap
       between its registers, with a buffer of the leaf's master on the same parent
       net, so that the depth stays the same.
     - signoff clocks (passes after the fix stage; the flow's worst is 38.6 ps)
   * - C13
     - The partitions' timing views read better than flat timing at the partition
       pins: input hold by 10 to 20 ps, input setup by 37 to 144 ps on the south
       channel's inputs, and output hold by 11 to 22 ps. write_timing_model sets the
       derates aside while it writes the checks, takes them at a sharp input edge,
       gives the inputs no slew limit, and writes only the latest clock-to-output
       arc. Edges of up to 1.4 ns reached partition 3's scan inputs unseen.
     - high
     - The views script measures each input check again with the derates in place,
       at input slews of 0, 50 and 100 ps, and writes it over the model's value as a
       table over the input slew. Every data input carries a 100 ps max_transition. The
       top's constraints derate the views' cell delays early by 0.90, which covers
       the earliest clock-to-output at every corner (the views script reports the
       factor needed, 0.907 at SS).
     - make boundary-timing, signoff electrical and slack (route-11, signoff-16:
       electrical and slack pass, no pin over the slew limit; the boundary comparison
       is within 5 ps on every pin but 6 inputs of partition 3 at SS, up to 5.4 ps,
       which C14 traces)
   * - C14
     - The views took their input checks with an ideal edge at the partition's clk
       pin, while the top drives it with a 12.4 ps edge at SS, which delays the
       partition's tree and the capture with it. Input hold read up to 3.7 ps better
       through the view than flat for that reason, and 6 inputs of partition 3 went
       past the boundary comparison's 5 ps (5.4 ps, with 1.6 ps from the view's
       lumped pin capacitance).
     - low
     - The views table every input check over the clock's edge at clk (0, 20 and
       40 ps) as well as the input slew, and clk carries a 40 ps max_transition.
     - make boundary-timing (route-11 read with the new views: worst input gap
       1.6 ps; route-12: worst input gap 1.6 ps, worst of all 4.9 ps, passes)
   * - C15
     - Two builds of one commit part at detailed routing: route-12b, a second clean
       build of release 1.0's inputs, read setup +4.1 ps and hold +4.1 ps at the top
       where route-12 read +9.1 and +8.8 ps, and failed sign-off on two shorts and a
       slew. The chain stage deleted its spare tie cells in the order of their handles'
       memory addresses, which decides the free slots that later cells take.
     - high
     - The chain stage takes the nets by name. Every stage that routes or repairs
       fails the build on a router violation, an electrical miss or slack under its
       level's target.
     - make compare-builds on two clean builds of one commit
   * - C16
     - The top's last repair stage routed every net again after its repairs, which it
       had timed on wire load models for its new cells. On route-13 it ended at setup
       -0.5 ps at SS and hold -1.2 ps at FF, having read +6.6 ps of setup before.
     - high
     - The stage works in rounds: split clock leaves, then the repairs on their
       extraction with only the changed nets estimated, then hold again on the routed
       repairs. Each round routes only the nets that it changed.
     - route-13-fix-1, route-13-fix-2, route-14, route-15 (final stages passed);
       route-18 (make signoff)
   * - C17
     - The top's fix stage does not repeat. On equal databases its incremental global
       route rerouted a different set of nets in two builds, and its hold repair
       destroys the wires of unchanged nets at u_pair3's port buffers, a set that
       differs from run to run (2, 2, 22 and 2 nets in route-17, route-17b, route-18
       and route-18b). The hold repair also stopped 6.6 ps short at
       u_pair3/desc_valid[0], where flat timing failed func hold at FF by 2.7 ps.
     - high
     - Each round runs a full global route, which destroys no wire, and routes every
       net left without wires. Input buffers that still drive a hold miss take the
       buffer size and threshold flavour that meets hold with the most setup. The
       hold round's varying set of nets is not yet covered (open).
     - route-16x/16y and route-17/17b (equal DEFs after every round); route-18 (flat
       func hold at FF +4.1 ps); open for the hold round
   * - C18
     - A read of INFO accepted at an aclk edge, axi_rst_n falling before its response
       with the master in reset: s_axi_awready and s_axi_wready stayed 1 at the first
       three aclk edges of the reset, and s_axi_rvalid 1 with the dropped read's data
       where its response fell due then. The AXI
       synchronizer had no asynchronous assertion, so the slave cleared its outputs at
       the third edge.
     - high
     - The AXI domain's synchronizer is cleared by axi_rst_n itself (fqa_reset_sync),
       and the five outputs are gated with its output.
     - testbench run axi_reset_outputs; flat timing's check of the paths through
       asynchronous clears (func, SS)
   * - C19
     - scan_en was held by case analysis in every mode, so no mode timed it to the SE
       pins or the capture gates, though it is the scan port that switches at test.
     - medium
     - Shift times scan_en with the scan ports' 4 ns against each phase. A 4 ns window
       after one scan_clk edge cannot clear all four phases, so the test program
       changes scan_en only in a period without a rising edge.
     - sign-off shift mode at both levels; flat timing (scan_en figures per phase)
   * - C20
     - The capture-mask exception gave the mask register's clock as aclk and its bound
       as one aclk period, where the register runs on clk through the test control
       gate. The func sign-off timed no path into or out of the mask registers: the
       gate's enable was !test_mode, which func mode holds at 1, and OpenSTA passes no
       rising edge through a clock gate whose enable is a constant.
     - low
     - The reason names clk and the static mask, and the bound is one clk period. The
       test control gate opens only for a clk-domain reset or a TEST_CONTROL write,
       and never while test_mode is 1, so its enable is not a constant in func mode.
     - func sign-off at the top (signoff-37): the four paths from the mask registers
       to the capture gates at +1,005.8 ps or more against the 1,176 ps bound at SS,
       and the registers' own setup and hold from the register file

The same review corrected the S3 loop budget to about 950 ps of logic after OCV and
uncertainty, and moved the partition's clk and rst_n pins to its south edge, where the
south channel brings them. It found sound the pin counts on every edge against the
M4, M5 and M6 pitches, the SRAM hold at FF with the 60 ps clock lead, and the south
channel's routing demand.
