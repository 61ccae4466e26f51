006 Scan chains
===============

The scan flops are stitched by location right after global placement
(``flow/scan_stitch.tcl``, sourced by the place script), before repair and
legalization. Each clock's flops are cut into upright strips of equal count,
one a chain, and each chain climbs the west half of its strip and comes down
the east half, so that it starts and ends near its ports on the south edge. A
buffer sits between each port and its chain. The first stage of each
two-flop synchronizer (``rmx_sync``) stays just ahead of its second stage, so
no chain ends on it, and the reset synchronizers' flops, which are not scan
flops, stay out. The place step writes the order of every chain to
``scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - flops a chain
   * - ``rmx_lane_b``
     - ``clk``
     - 0 to 7 (9 to 16 at the top)
     - 642 or 643
   * - ``oeta_rmx``
     - ``clk``
     - 0 to 7
     - 880 or 881
   * - ``oeta_rmx``
     - ``pclk``
     - 8
     - 135 (136 after the top's later synthesis)

The scan flop has only an inverted output, so every flop inverts the shifted
value: a chain with an odd number of flops inverts from ``scan_in`` to
``scan_out``, and ``scan_chains.txt`` states that for each chain. A shift
test must expect the value in every second flop inverted.

Functional timing of the chain ports
------------------------------------

Once stitched, the partition's placed timing failed by four nanoseconds:

::

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_lane_b.u_cam.g_entry[8].entry_pid[10]$_SDFF_PP0_
                        5000.0 5000.0 ^ input external delay
                             5200.3   data arrival time
                             -4093.4   slack (VIOLATED)

The functional SDC gives the chain ports their 5 ns shift budget, and the
kit's scan flops check setup and hold at SI whatever SE holds, so the timer
timed a shift path against the 1.176 ns clock. A false path from
``scan_in`` left the first flop of each chain with no timed path (eight
unconstrained endpoints, the first
``u_lane_b.cfg_addr_entry[2]$_SDFF_PP0_/SI``), which the place step's checks
refuse. The functional SDCs of both levels now give paths from
``scan_in`` five core cycles for setup, which cover the 5 ns budget, with the
hold check kept at the launch edge. The partition does the same for
``scan_out``, so that its timing view keeps the arcs to those ports, and the
top keeps its false path to ``scan_out``, now also in ``func_b_off``. The
shift mode times these paths at its own period.

.. list-table::
   :header-rows: 1

   * - level, step
     - scan ports in the functional SDC
     - WNS
     - TNS
     - hold
     - overflow
   * - ``rmx_lane_b``, placed
     - before stitching
     - +0.4 ps
     - 0
     - -5.9 ps
     - 0
   * - ``rmx_lane_b``, placed
     - 5 ns budgets
     - -4,093.4 ps
     - -64,551 ps
     - -5.9 ps
     - 
   * - ``rmx_lane_b``, placed
     - false path from ``scan_in``
     - -13.0 ps
     - -23.9 ps
     - -5.9 ps
     - 
   * - ``rmx_lane_b``, placed
     - five cycles (new synthesis)
     - +2.6 ps
     - 0
     - +2.1 ps
     - 0
   * - ``oeta_rmx``, placed
     - five cycles (new synthesis)
     - -51.1 ps
     - -7,369 ps
     - -5.6 ps
     - 0

The placed figures have ideal clocks and no timing repair. The top's worst
paths are still the deadline compare of link A's lane
(``u_lane_a.u_queue.head_deadline`` to ``u_lane_a.u_select.pair_key``), as in
run 004.

With the chains stitched, the top's early sign-off on the placed DEF passed
every item but one: the pending row for the partition's scan outputs now
covers nothing, since the partition's view has arcs to ``scan_out[7:0]``.
The multicycle paths are listed by that run as needing the project's own
proof or assertion; the reason above (``scan_en`` held at 0 by case analysis
in both functional modes) is all that stands for them so far.

Equivalence
-----------

The chains drive ``scan_out``, which the RTL ties low, so the equivalence
targets now compare copies of the reference and of the netlist in which
``scan_out`` is an inner net, with ``scan_en`` held at 0 as before. On the
partition the check first ended without a verdict, and it did the same on
the synthesized netlist alone, so the cause lay outside the chains: the
reference reads an unknown value where a program number beyond the
programs per link indexes a per-program array. Once the job let such a value
match either value, the stitched, placed partition was proved equal to its
RTL in 24 s.

The same comparison of the stitched, placed top (``equiv-top``, outside CI)
ended without a verdict after 10 minutes, with 24 registers of the reference
left unknown and the resets ``rst_n`` and ``presetn`` named as missing from
the job. That result is open; it was not compared with a run on the
unstitched top.
