003 Placement density at the top
================================

The top's core holds the content of both levels at 54%, but the partition
occupies its outline, so the rows of the top are only 32% filled. With the
target density set to the rows' fill plus ten points (0.42), the placer spread
link A's logic over the whole south strip and east column.

The worst path ran from the CAM result SRAM of link A
(``u_lane_a.u_cam.u_result.u_macro``, 240 ps clock to output with the 10%
derate) through 11 gates and 13 inserted buffers to
``u_lane_a.u_mbist.fail``: the memory test compares the read data of all
seven SRAMs, which lie up to 200 um apart, into one flop in one cycle. The
next paths were the deadline compare of ``u_lane_a.u_select`` (``pair_key``,
-52 ps).

The target density now has a floor of 0.60, which keeps logic in sparse rows
together.

.. list-table::
   :header-rows: 1

   * - target density
     - WNS
     - TNS
     - hold
     - overflow
     - worst endpoint
   * - 0.42
     - -83.2 ps
     - -8,888 ps
     - +20.1 ps
     - 0
     - ``u_lane_a.u_mbist.fail``
   * - 0.60
     - -41.3 ps
     - -3,280 ps
     - -5.6 ps
     - 0
     - ``u_lane_a.u_select.pair_key[353]``

The memory test's compare remains a long path across the floorplan; a
register for each SRAM's compare next to that SRAM would take it out of the
critical set. That is a change of the RTL and is not made here.
