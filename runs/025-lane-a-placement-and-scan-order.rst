025 Lane A's placement by data flow, and scan order
===================================================

Two of release 1.2's means were judged at placement and after the tree,
each against a baseline placed from the same RTL (release 1.1's function,
commit 862612f) with the same floorplan: placement of lane A's units by
data flow, to shorten the path from the CAM's result SRAM to the buffer
SRAMs and the output stage, and an order of the scan chains that cuts hold
buffers on scan paths.

Placement by data flow
----------------------

The baseline's timing-driven placement already follows the data flow. The
CAM lies next to its result SRAM, the clock model by its SRAM, ingest's data
path in the channel of buffer banks 0 and 1, and the queue and lane select
together in the north-east beside the output stage. Of its 9,509 placement
buffers (7,818 in lane A), 84% end on paths with at least 200 ps of setup
slack and 43% sit on nets under 25 um; 937 lie in the carry chains of the
lane select's compares and 787 on the scan-enable tree. Distance is not
their main cause.

Three arrangements were tried, each judged at placement:

.. list-table:: Lane A's placement, top, at placement (SS)
   :header-rows: 1

   * - arrangement
     - placement buffers (lane A)
     - setup WNS / TNS (ps)
     - global route overflow, final
   * - baseline, timing-driven placement alone
     - 9,509 (7,818)
     - -35.5 / -1,503
     - 0
   * - soft regions for each unit's registers
     - stopped: the regions acted as fences for all other cells, which were
       packed into 82% of the free area, and wire length rose to 1.56 m
     -
     -
   * - the CAM fenced west of its result SRAM
     - 9,939 (8,135)
     - -61.1 / -2,982
     - 0 (18 after the extra rounds)
   * - the plan's order as fences: ingest and CAM west, clock model
       between, queue and lane select at the banks
     - 11,684 (9,877)
     - -3,200 (WNS)
     - 6,834

Putting ingest in the west sends its four 128-bit write buses 90 to 150 um
to the banks, where the baseline carries only the one 128-bit input stream
across the strip. A clustering of each unit (wire length 283,000 to 648,000
um, placement area +28%) was worse still. Release 1.2 therefore keeps the
timing-driven placement, which places lane A by data flow already, and adds
no region. The plan's expected 0.2 mW from this means is not taken.

Scan order
----------

Almost every hold buffer on a scan path sat between two neighbours on
different leaves of the tree (376 of 385 hops with a hold buffer). Each
chain used to climb the west half of its strip and come down the east half,
so its hops were long. The stitch now cuts each strip into columns about 5
um wide, which the chain climbs and descends in turn, and within one row of
a column it keeps flops behind the same clock gate together
(``flow/scan_stitch.tcl``). Chain counts, lengths, ends and domains are
unchanged.

.. list-table:: The top with the same placement, only the chain order changed
   :header-rows: 1

   * - figure
     - old order
     - new order
   * - scan wire
     - 33,335 um
     - 15,994 um
   * - hops on one tree leaf
     - 3,593
     - 5,036
   * - setup at placement, WNS / TNS
     - -35.5 / -1,503 ps
     - -30.6 / -1,041 ps
   * - hold buffers after the tree (on scan inputs)
     - 1,079 (389)
     - 789 (227)
   * - setup repair buffers after the tree
     - 2,313
     - 1,497
   * - cells / cell area after the tree
     - 43,537 / 6,230 um2
     - 42,303 / 6,122 um2
   * - setup / hold after global route
     - +39.3 / +13.2 ps
     - +41.1 / +5.4 ps

In the partition the scan hold buffers fell from 196 to 168 and setup after
the tree rose from +37.6 to +42.0 ps, for 100 more cells (6 um2). The worst
hold after the top's global route (+5.4 ps) was on an input port's path, not
a scan path, and is watched at routing. The scan shift simulation passed on
the placed netlists of both levels with the new order.

Not run here: detailed routing and sign-off of these placements. Resizing
the scan flops (now barred with every ``SDF*`` cell) moved setup at
placement from -35.5 to -25.0 ps at the top in a scratch run; it is not
part of the flow (run 026).
