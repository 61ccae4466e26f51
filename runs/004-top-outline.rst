004 Top outline with scan flops
===============================

The top's core was first sized from the synthesized netlist at 54%, which
gave 289.4 x 144.7 um. After the scan flops were swapped in, taps placed and
the placed netlist repaired, the cells and macros of both levels filled 58.4%
of that core, and the floorplan check failed on utilization (target 54%,
window 50 to 58%).

Each plain flop grows by 0.073 um2 when it becomes a scan flop, a known
amount, so the floorplan scripts now count every flop at the area of the scan
flop that replaces it. The core grew to 292.7 x 146.3 um.

.. list-table::
   :header-rows: 1

   * - core (um)
     - utilization at placement (flat)
     - WNS
     - TNS
     - hold
     - overflow
   * - 289.4 x 144.7
     - 58.4%
     - -41.3 ps
     - -3,280 ps
     - -5.6 ps
     - 0
   * - 292.7 x 146.3
     - 57.1%
     - -27.5 ps
     - -468 ps
     - -5.6 ps
     - 0

The worst paths are the deadline compare of link A's lane
(``u_lane_a.slot_sample_entry`` to ``u_lane_a.u_select.pair_key``). Timing
rests on the partition's placed timing view and the SRAMs' typical views, so
these figures are estimates; clocks are ideal and hold is not repaired.
Utilization after clock tree synthesis and repair was not measured.
