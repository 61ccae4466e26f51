033 Release 1.5: RTL cuts placed at 1.000 ns
============================================

The cuts that run 032's failing-endpoint table asked for were made in the
RTL, each within its stage's slot cycles, and both levels were synthesized
and placed again at commit 2452543 with the same constraints and margins as
run 032 (``make failing-endpoints``, SS, ideal clocks, placement
parasitics). The locked testbench passes its 12 runs at 1.000 ns at both
levels on this RTL (sign-off's bench, 16 of 16 and 15 of 15 items).

.. list-table:: Cuts and the groups of run 032 that they answer
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - change
     - run 032's group
   * - d9f9be5, 8ec06a0
     - Ingest forms the linear PCR in two halves: the low half and a 3-bit
       carry at beat 10, the high half at beat 11. The carry has its own
       register, so the info registers load at beat 11 as before.
     - ``header_base`` to ``info_pcr_value``, -147.9 ps
   * - ecce6ed
     - The lane select's head order within each group is formed in cycles
       10 and 11 of the slot before. Cycle 0 forms lateness and the group
       leaders, cycle 1 compares pairs of groups, cycle 2 the three
       finalists. The pair and group keys are gone (808 to 532 registers in
       the unit).
     - the slot sample to the tree, -147.2 ps (268); ``pair_key``, -114.5
       ps (69); head deadlines, -81.7 ps (51)
   * - 897ce8b
     - The enqueue deadline is added in two halves, the low 12 bits in
       cycle 1 from the clock model's read data, the high half in cycle 2.
     - the clock model's memory to the queue, -84.6 ps
   * - ef8dd61
     - The clock model subtracts the steps' low halves in cycle 2 and high
       halves in cycle 3, and loads the first partial remainder in cycle 4.
     - the clock model's memory, -135.4 ps; ``arrival_step``, -64.6 ps;
       ``slot_cycle_entry``, -49.9 ps
   * - 64feeb6
     - The queue's lowest free slot comes from a balanced tree of pairs
       over the 85-slot map.
     - ``free_map``, -84.8 ps
   * - d6403d9
     - The scheduler's final compare is a tree of 4-bit group compares.
     - (found after the first cuts, in cycle 4)
   * - cbb6488, 5c51bbf
     - Placement builds a tiled buffer tree for the spare groups' clock-gate
       enables and for ``b_isolate``.
     - the reset synchronizer to the spare enables, -422.8 ps (17)

The drift products (``scaled_high``, ``scaled_low``) were left in release
1.4's form. Their worst endpoint (``u_lane_a.u_select.correction``) was at
+19.3 ps, 0.7 ps under the margin, once the lane select was cut, and is
above 20 ps at 2452543, where the beat-0 path no longer appears under 20 ps
either.

.. list-table:: Placed at SS, every margin in
   :header-rows: 1

   * - level
     - run
     - worst (ps)
     - total (ps)
     - endpoints under 20 ps
     - standard cells
     - standard-cell area (um2)
   * - partition
     - 032
     - -147.9
     - -23,693
     - 540
     -
     - 3,889
   * - partition
     - 033
     - -17.5
     - -21.6
     - 6
     - 23,575
     - 3,764.8
   * - top
     - 032
     - -422.8
     - -5,248
     - 393
     -
     - 5,900
   * - top
     - 033
     - -135.4
     - -3,230.7
     - 43
     -  38,136
     - 5,708.2

The cells are counted in the placed DEFs without taps and fillers, with
placement's buffers; both levels together hold 61,711. Synthesis alone gives
21,218 cells in the partition and 27,936 at the top, SRAMs included.

.. list-table:: Endpoints under 20 ps after the cuts
   :header-rows: 1

   * - level
     - start register or port
     - worst (ps)
     - endpoints
   * - top
     - ``b_isolate`` to the clamped ``offer_key_b`` registers
     - -135.4
     - 25
   * - partition
     - ``slot_sample_entry`` to the lane select
     - -17.5
     - 4
   * - partition
     - the descriptor SRAM to the lane select
     - +6.1
     - 1
   * - top
     - ``u_lane_a.u_clock_model.quotient``
     - +12.6
     - 18
   * - partition
     - ``u_select.finalist_deadline``
     - +15.8
     - 1

Every RTL path is within 50 ps of the period at both levels, so the RTL is
frozen at 2452543. The remaining miss at the top is the isolation enable's
fan-out, which placement's buffer tree had brought to +107.1 ps in an
earlier run of the same script; it is a layout fault and is taken up in the
layout of both levels. Flat timing was not run at placement: the project's
flat check reads routed databases, and it runs with the layout.

Placement's worst slack moved by up to 70 ps between runs that differed
only in RTL far from the path, so a single placed figure is read as a
class, not as a margin.
