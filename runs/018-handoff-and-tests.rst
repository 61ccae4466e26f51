018 Hand-off views, acceptance and test work
=============================================

Every result below comes from run 017's ``make signoff`` on commit af50b92
(its layouts, views and ``make checks``), unless another source is named.

Acceptance
----------

The power-cycle simulation (``make check-acceptance``) ran on the RTL, the
synthesized netlists and the routed netlists of both levels, four-state,
with domain B's outputs unknown while it is off.

.. list-table:: Routed netlists
   :header-rows: 1

   * - run
     - cycles
     - power-offs
     - compared with the model
     - always-on flops
   * - isolation test
     - 29,727
     - 26, 2,072 cycles off in all
     - link A bit for bit; 357 link-B packets after power returned
     - none unknown after they settled
   * - workload
     - 41,113
     - 1, 897 cycles off
     - link A bit for bit, with 15 restamps at a drift of +754 and 15 at
       -754; 337 link-B packets after link B was configured again
     - 28 of 7,188 unknown at release, all known 24 cycles later

In the workload run two of link A's programs get their drift from two PCRs
each before domain B is switched off; their restamped packets leave after it.
After power returns the testbench writes link B's 24 programs and 48 CAM
entries again, as the integration notes say, and link B's stream runs on. A
copy of the lane's restamp with the drift correction's sign turned fails both
drift lines (``make check-cases``). The count of unclamped nets leaving
``rmx_lane_b`` on the routed top is 0 of 229.

Scan
----

The shift simulation gives each chain its own stretch of a degree-16
maximal-length sequence and compares every scan flop in each of the last 32
shifts, so each of the 12,182 positions on ``clk`` and 136 on ``pclk`` has a
window of its own. All 17 chains passed on the routed netlists. Two cases
exchange two flops of one chain, keeping its length (chain 6 of the top,
positions 397 and 414; chain 4 of the partition, positions 134 and 135): the
check fails on that chain alone, where the earlier eight-sample simulation
passed both.

The scan description is traced from each routed database, held against the
placement's chain lists, and written to
``build/flow/*/final/views/*_scan.txt`` (``make scan-description``). It fails
and writes nothing on an open link, a forked link or two exchanged flops
(``make scan-description-cases``).

Memory test
-----------

``make check-mbist`` plants one stuck bit, by a define in the SRAM models, in
one macro of each kind of each lane, and runs both lanes' tests through CTRL
and STATUS.

.. list-table::
   :header-rows: 1

   * - lane
     - macro with the stuck bit
     - STATUS after both tests, RTL and routed
   * - A
     - ``u_cam.u_result`` (64x21), ``u_clock_model.u_state`` (128x64),
       ``u_queue.u_descriptor`` (256x64), ``u_queue.g_bank[2]`` (256x128)
     - A failed, B passed, in each of the four runs
   * - B
     - the same four kinds, ``g_bank[1]`` for the buffers
     - A passed, B failed, in each of the four runs
   * - none
     -
     - both passed

Each test takes 2,563 cycles. STATUS names the failing lane; no register
names the failing macro.

Mutant survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - outcome
   * - partition 7
     - a CAM entry's clock-gate test enable stuck at 0
     - caught by the ``registers`` run, which now holds ``test_mode`` at 1
       for six cycles and reads every key back; the interface document now
       states what test-mode cycles do to the keys
   * - partition 6
     - the clock model's negative-error flag inverted
     - survives: the inversion also reaches the flop's hold path, so it
       toggles every cycle from slot cycle 4 and is read six cycles later, in
       slot cycle 10, with its right value; the slot cycle is strictly
       periodic at every port
   * - partition 9
     - bit 1 of the memory test's address inverted at the CAM's result SRAM
     - survives: it swaps pairs of addresses, so each March element still
       visits every word once and the descending elements stay the reverse
       of the ascending ones; a fault-free memory passes either way, a stuck
       bit fails either way, and STATUS shows no address
   * - top 12
     - one bit of the clamp on lane B's configuration read data stuck open
     - survives: the bit reaches a register only in a lane-B read's finish
       cycle, and there the registered isolation already answers PSLVERR
       with ``prdata`` at 0; only an unknown output of a switched-off lane
       would show, as an unknown always-on flop, which no port shows
   * - top 91
     - the in-flight refusal of lane A's window stuck at 0
     - survives: it matters only when lane A's memory test is busy at the
       issue cycle and idle one cycle later, and a test started from APB is
       always busy for 2,562 cycles from slot cycle 8, so it never ends there
   * - top 96
     - the reset value of lane A's configuration write flag inverted
     - survives: the flag is loaded with its request and read only with it,
       so its reset value is never read

Partition: 28 of 30 caught (93.3%), control draw 100%. Top: 29 of 30
(96.7%), control draw 90%.

Hand-off views
--------------

``make handoff`` built every view of ``doc/integration.rst`` from the routed
layouts: GDS, database, DEF, netlist, SPEF at SS, TT and FF, the abstract, a
timing model at each corner, the SDC of each mode and corner, and the pin
order (617 pins: 344 west, 147 east, 126 south).

The timing models were each written in a session with one corner loaded and
no driving cell on the clock port. Each was then timed port by port against
the routed top at its corner, the model with the 5% cell derate that the
block's constraints apply:

.. list-table:: Model against the routed top, largest difference (ps)
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - inputs, setup and hold (links, time count, APB)
     - 0.0
     - 0.0
     - 0.0
   * - ``tx_*`` clock to output, latest and earliest
     - 0.5
     - 0.3
     - 0.3
   * - ``rxa_tready``, ``rxb_tready``
     - 0.8
     - 0.5
     - 0.3
   * - ``prdata``, ``pready``, ``pslverr``
     - 0.3
     - 0.2
     - 0.2

.. list-table:: Clock latency of ``clk`` (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - model, earliest
     - 203.6
     - 154.0
     - 123.7
   * - the top's earliest register
     - 209.1
     - 153.2
     - 120.8
   * - model, latest (derated)
     - 268.4
     - 199.0
     - 158.0
   * - the top's latest register
     - 268.4
     - 199.0
     - 158.0

The model's earliest latency is a register of the partition, reached through
the partition's view: its minimum clock tree path at SS is 136.1 ps from a
pin that the top's tree reaches at about 60 ps.

The model carries the derate in its setup and hold checks but not in its
clock-to-output arcs or latency, so the chip must apply its own 5% cell
derate, and the model leaves out the false path to ``scan_out``, so it is
tighter there than the block. Each slow SDC, read back on the routed top,
gave the committed constraints' worst slacks to 0.01 ps; the typical and fast
files were not read back.
