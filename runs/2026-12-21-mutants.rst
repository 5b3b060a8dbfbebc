=====================
Mutants of the RTL
=====================

``signoff run signoff/fqa_top.toml --only lock,design,bench,coverage,mutants`` on the
ten testbench runs. Each draw takes 30 mutants over all modules and 20 more in control
logic.

.. list-table::
   :header-rows: 1

   * - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - first version
     - 22 of 30
     - 19 of 20
   * - test_control checks the readies with every phase pulsing, sets fills every way, wrap leaves stale flows in set 0 and 127, registers reaches every counter word
     - 26 of 30
     - 19 of 20
   * - wrap leaves stale flows at every power-of-two set and keeps lanes idle across epoch ends
     - 29 of 30
     - 19 of 20
   * - exact scrub accounting after each epoch end, every bit of a queue's round set and cleared
     - 29 of 30
     - 20 of 20

The first mutant check did not start: with no mutant on, the wrap run missed its own
case (defers of queue 0 across the wrap). Its flows of queue 0 took one packet of
2,000 to 16,383 bytes a round, below the quantum, so no flow ever stepped. Lengths of
5,462 to 9,000 bytes now make three packets exceed a quantum, and the run also
requires defers whose finish round wraps before the queue's round does.

Coverage with the last bench: lines 100%, branches 99.6%.

Partition draw
==============

``signoff run signoff/fqa_lane_pair.toml --only lock,design,bench,mutants`` tests the
partition where it stands (dut.u_pair0 of the same testbench) with a draw of its own
(bar 26 of 30).

.. list-table::
   :header-rows: 1

   * - bench
     - all
     - control
   * - handles spread over every bit
     - 24 of 30
     - 18 of 20
   * - exact scrub accounting, every round bit
     - 28 of 30
     - 20 of 20

The bench counts exactly which sets each lane marked in an epoch, and requires that
the cycles without an accepted descriptor in the 128 cycles after an epoch's end are
at least the scrubs that the lane owes (the specification, section Scrubbing). That
catches a stuck bit of the pending-set vector, of the lowest-pending search and of the
scrub deadline. The wrap run also sets and clears every bit of queue 0's round, at
rounds 50, 2,100, 6,101 and 65,102, with one way of each set held by queue 0 and the
others by live flows of queue 1, so that a new flow must first be dropped as
table-full and then take queue 0's way one round later. That catches a stuck bit of
the round-copy lookup.

Two mutants of the partition's draw survive, and neither changes a port:

- rtl/fqa_ram_64x64.sv line 12, lane 0: the queue-state SRAM's write clock inverted.
  Every write still takes place, with the same data, half a cycle early. Only a read at
  the same rising edge as a write to the same queue could differ, and the lane replaces
  that read with the broadcast value, so R and Q are the same.
- rtl/fqa_lane.sv line 583, lane 1: bit 1 of the way write mask stuck at 1. Way 1's
  scrub writes the whole word in place of the valid bit alone, still with valid 0.
  Tag, finish round and bytes are read only with the valid bit, and every write that
  sets valid writes the whole word.

Survivors of the top draw
=========================

One mutant of the last draw survives. It is a weakness of the testbench and stays
listed until a test catches it.

- rtl/fqa_counter_lane.sv line 123, lane 3: the condition that sets the pending bit of
  queue 47 for defers is inverted. The forwarding of back-to-back updates hides it in
  every run so far, and a counter read has not yet displaced a defer of that queue. A
  test that aims a counter read at the update it displaces needs the displacement
  timing, which the specification does not state.
- rtl/fqa_lane.sv line 215, lane 4: the scrub bubble flag of S0 stuck at 1. It
  survived the first three benches and is caught by the exact scrub accounting.
