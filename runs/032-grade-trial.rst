032 Release 1.5 trial: release 1.4's RTL placed at 1.000 ns
============================================================

Release 1.4's RTL (folded into ``rtl/``, commit 9cec04b) was synthesized and
placed at both levels with the 1.0 GHz grade's constraints of commit eb92e96:
``clk`` at 1.000 ns, 35 ps setup uncertainty, 5% cell and wire derates (10%
on the SRAMs), the port budgets of the specification, the partition's ports
at 500 ps each side, scan flops and clock gates in. ``make
failing-endpoints`` times each placed database (``5_placed.odb``) at SS
with ideal clocks and placement parasitics, lists every setup endpoint under
the 20 ps margin (``flow/failing_endpoints.tcl``) and groups them by the
unit of the endpoint and the start register (``flow/failing_endpoints.py``).
The grouping script stops on a line that it cannot parse, which was seen once
on a two-field line.

The partition has 540 endpoints under 20 ps, 470 of them failing, with a
worst of -147.9 ps and a total of -23,693 ps. The top has 393 under 20 ps,
162 failing, with a worst of -422.8 ps and a total of -5,248 ps. Standard
cells take 3,889 um2 in the placed partition (72.6% of its core with the
SRAMs) and 5,900 um2 in the placed top (63.0%).

.. list-table:: Failing setup endpoints at placement, by unit and start register
   :header-rows: 1
   :widths: 10 28 40 10 10

   * - level
     - unit of the endpoint
     - start register
     - worst (ps)
     - endpoints
   * - top
     - ``(top)``
     - ``u_reset_sync.reset``
     - -422.8
     - 17
   * - partition
     - ``u_lane_b.u_ingest``
     - ``u_lane_b.u_ingest.header_base``
     - -147.9
     - 5
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.slot_sample_entry``
     - -147.2
     - 268
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.u_queue.u_descriptor.u_macro``
     - -146.4
     - 7
   * - partition
     - ``u_lane_b.u_clock_model``
     - ``u_lane_b.u_clock_model.u_state.u_macro``
     - -135.4
     - 12
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.u_select.pair_key``
     - -114.5
     - 69
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.u_select.elapsed``
     - -104.7
     - 11
   * - partition
     - ``u_lane_b.u_queue``
     - ``u_lane_b.u_queue.free_map``
     - -84.8
     - 11
   * - partition
     - ``u_lane_b.u_queue``
     - ``u_lane_b.u_clock_model.u_state.u_macro``
     - -84.6
     - 6
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.u_queue.g_program.program_head_deadline``
     - -81.7
     - 51
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.u_select.correction``
     - -78.4
     - 4
   * - partition
     - ``u_lane_b.u_clock_model``
     - ``u_lane_b.u_clock_model.arrival_step``
     - -64.6
     - 27
   * - partition
     - ``u_lane_b.u_select``
     - ``u_lane_b.u_select.offset``
     - -56.2
     - 16
   * - partition
     - ``u_lane_b.u_clock_model``
     - ``u_lane_b.slot_cycle_entry``
     - -49.9
     - 25
   * - top
     - ``u_lane_a.u_clock_model``
     - ``u_lane_a.u_clock_model.arrival_step``
     - -29.6
     - 24
   * - top
     - ``u_lane_a.u_select``
     - ``u_lane_a.u_queue.g_program.program_head_deadline``
     - -21.0
     - 135
   * - top
     - ``(top)``
     - ``b_isolate``
     - -17.2
     - 118
   * - top
     - ``u_lane_a.u_clock_model.g_program``
     - ``u_lane_a.u_clock_model.quotient``
     - -9.1
     - 35
   * - top
     - ``u_lane_a.u_select``
     - ``u_lane_a.slot_sample_entry``
     - -3.9
     - 56

9 further groups lie between 0 and 20 ps, the closest being lane B's
CAM match (1.4 ps) and the clock model's quotient (6.9 ps).

Causes and the work they decide
-------------------------------

The partition's groups are the lane's own logic. Lane A, the same RTL at the
top, fails by at most 29.6 ps, so much of the partition's deficit comes with
its denser core (72.6% against 63.0%) and longer wires, which the layout
must recover as well. The RTL work follows the table:

* The lane select from the slot sample (268 endpoints) and from ``pair_key``
  to ``group_key`` (69): the head order that needs no sample moves into
  cycles 8 to 11 of the slot before.
* The descriptor SRAM and ``elapsed`` to the drift products, ``correction``
  and ``offset``: made faster within their cycles.
* The clock model's SRAM to ``pcr_step`` and to the queue's enqueue
  deadline, ``arrival_step`` and the queue's ``free_map``: the budget read in
  the slot before and registered, the steps and the free-slot search made
  shorter within their cycles.
* Ingest's ``header_base`` to ``info_pcr_value`` (5 endpoints, the worst of
  the partition): made faster within its cycles.

The top's worst group runs from the reset synchronizer to the spare groups'
clock-gate enables across the die. It is the reset net's fanout before any
buffering, so it belongs to the layout, as does ``b_isolate`` into the
clamps (-17.2 ps over its 300 ps input budget).

Not run
-------

Flat timing of the two levels was not run at placement: the project's flat
check reads routed databases and SPEF, so the trial's flat figures come with
the first routed layouts of the grade.
