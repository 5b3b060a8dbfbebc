=====================================
Partition rebuilt with post-route ECO
=====================================

The second pass of fqa_lane_pair to GDS, on the netlist with ten top chains (the
partition's own netlist is unchanged at 19,489 cells). It uses the level-independent
clock tree stage, a whole global route after each repair and the new post-route stage
(flow/eco.tcl). ``make gds views LEVEL=fqa_lane_pair`` with 8 threads. Slack figures
are the flow's own OpenSTA reports with the SRAMs' typical-only Liberty, not sign-off
figures.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree and repair
     - +3.9
     - +8.7 at SS, +7.7 at FF
     - SRAM lead 34.8 ps undelayed, 50.1 ps with 3 delay buffers
   * - global route and repair
     - -27.3 before repair (TNS -562.8), +0.4 after
     - +3.1 at FF
     - no overflow
   * - detailed route
     - -7.5 (extracted, both corners loaded)
     - +1.5
     - 0 router violations, 1,070 s
   * - post-route repair
     - +7.4
     - +8.7
     - one setup endpoint (an SRAM's wdata_in), 104 hold buffers, 0 violations
   * - views, one corner a session
     - +9.9 at SS, +263.4 at FF
     - +25.1 at SS, +8.2 at FF
     - mean register latency 250.0 ps at SS, 186.1 ps at TT, 150.1 ps at FF

Three faults of the first attempts, each fixed before the run above:

- The incremental global router stopped after repair_timing with
  ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (37, 137)
  usage=65535``, an underflow of its usage count. Each repair is now followed by a
  whole new global route, which costs about a minute on the partition.
- The post-route stage first kept the wires of unchanged nets and routed only the
  2,392 nets that the repair touched. The router reported 444,942 violations at 30%
  of its first pass and 980,223 at 80%, so it was stopped. Every signal wire is now
  routed again along the updated guides.
- With hold repaired alone, the database came out with setup at -1.7 ps, since the
  detailed route had left one SRAM write-data path 7.5 ps short. The stage now repairs
  setup first. Its first try crashed in ``grt::GlobalRouter::addDirtyNet`` when the
  resizer swapped a cell on a database without global routes loaded, so the stage
  routes globally before it repairs.

The Makefile rebuilt the partition's netlist whenever a later stage was asked for,
with ``update target 'build/fqa_lane_pair/synth.v' due to: unknown reasons`` under
``make --debug=why``. ``.SECONDARY:`` without prerequisites caused it under GNU make
4.4.1, and ``.NOTINTERMEDIATE:`` ends it. The content hashes had already kept every
stage after the netlist from running again.
