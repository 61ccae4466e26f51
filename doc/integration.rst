Oeta-RMX integration notes
==========================

The chip carries four slices. Each slice is one ``oeta_rmx`` block with its
partition ``rmx_lane_b`` already placed inside it, so chip integration sees a
single hard macro with three supplies.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``clk``
     - 850 MHz core clock. The block's tree is balanced to its own registers
       and SRAMs; the chip's tree must deliver ``clk`` to the pin with the
       insertion delay given in the timing abstract.
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to ``clk``. Every crossing is inside
       the block.
   * - ``rst_n``, ``presetn``
     - Asynchronous assertion, released through synchronizers inside the
       block. Either may be pulsed alone; the interface document gives the
       outcome.
   * - ``b_isolate``
     - Driven by a ``clk`` register of the power controller, with at most
       0.300 ns of delay to the pin, because it reaches the clamps without a
       register.

Power sequence of domain B
--------------------------

The power controller must:

1. assert ``b_isolate`` and keep it asserted for at least one cycle before
   it opens the VDD_B switch;
2. keep it asserted for at least 32 cycles in all;
3. release it no earlier than 16 cycles after VDD_B is back within its
   limits, so that link B's lane has reset synchronously;
4. rewrite link B's configuration (CAM keys and results, program budgets)
   after release, since it is lost with the supply.

Link B's traffic source should see ``rxb_tready`` low throughout; beats that
it offers are not accepted.

Supplies and bumps
------------------

VDD is always on and VDD_B is switched; both are 0.63 V at the slow corner.
VSS is one net, joined in metal across the seam. Every supply bump over the
block's northern part belongs to VDD_B, so no VDD bump may be placed there:
the always-on north-east corner takes VDD from the southern bumps through the
M8 and M9 mesh. Bumps are on a 40 um grid, supply and ground alternating, and
the grid's offset keeps every seam between VDD and VDD_B midway between bump
rows or columns. The map, with each bump's position and net, is the comment
block of ``signoff/oeta_rmx_bumps.toml``; the three supply bumps over the
north-east corner must be left unconnected to VDD. The top's M9 straps are
1.8 um wide, so a pad of 16 um covers two straps of its own net.

Views
-----

``make`` writes the hand-off views under ``build/``: the GDS, the routed
database and DEF, the abstract LEF, Liberty at the slow, typical and fast
corners, the final netlist, SPEF and the SDC of each mode. The UPF is
``upf/oeta_rmx.upf``. The SRAM timing views are typical only, so every
figure that rests on them is an estimate with a 10% derate. Which of these
views exist at a given commit is stated in the README.

Test
----

The block has 17 scan chains: 0 to 7 on ``clk`` in the always-on domain, 8 on
``pclk`` and 9 to 16 in domain B. Shift at 100 MHz with ``test_mode`` and
``scan_en`` at 1 and ``b_isolate`` at 0. The scan flop of the kit has only an
inverted output, so each chain inverts at every flop; the chain order and its
inversion are written by the placement stage. Memory test of each lane is
started and read through APB (CTRL and STATUS).
