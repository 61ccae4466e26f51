001 Threshold mix of the partition
==================================

The partition ``rmx_lane_b`` was synthesized twice from the same RTL and
constraints (mode ``func``, slow corner), once with the LVT and RVT libraries
and once with SLVT added, to decide whether SLVT is needed.

.. list-table::
   :header-rows: 1

   * - libraries
     - cells
     - area (um2, with SRAMs)
     - slack by the synthesis estimate
     - SLVT share of cells
   * - LVT, RVT
     - 26,200
     - 10,442
     - -163 ps
     - 0%
   * - LVT, RVT, SLVT
     - 25,803
     - 10,389
     - +2 ps
     - 8.0%

Without SLVT the latest path (``slot_sample_entry`` to ``u_select.pair_key``,
the compare of 32 head deadlines) missed the clock by the estimate. With SLVT
the estimate met it, with 2,071 SLVT cells of 25,796, well under the limit of
32%. The flow keeps all three libraries. The estimate rests on ideal clocks
and wires by fan-out; placed timing is in the later records.
