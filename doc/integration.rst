Oeta-RMX integration notes
==========================

The chip carries four slices. Each slice is one ``oeta_rmx`` block with its
partition ``rmx_lane_b`` already placed inside it, so chip integration sees a
single hard macro with three supplies. The block comes in two speed grades
with the same die, pins and function: 1.0 GHz (release 1.5, which this
checkout builds) and 850 MHz (release 1.4, rebuilt from commit 198357b). Any
of the four slice sites takes either grade.

Speed grades
------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - 850 MHz, release 1.4
     - 1.0 GHz, release 1.5
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.176 ns
     - 1.000 ns
   * - the chip's budgets at the pins
     - links 530 ps, time count 470 ps, output link 470 ps, ``b_isolate``
       300 ps, APB 5 ns
     - the same in ns, so the chip's paths to the pins need not change
   * - power on the workload's measurement window (the peak workload),
       sign-off's figure at TT
     - 48.37 mW, 22.59 mW of it in the partition
     - at most 53.9 mW, 25.0 mW of it in the partition, at 1.000 ns
   * - views (GDS, LEF, timing models, SDC, SPEF, netlist, scan
       description)
     - built at commit 198357b, under ``build/eco/``
     - built by this checkout, under ``build/flow/``
   * - timing models and SDC files
     - at 1.176 ns; the chain ports' functional multicycles are 5 and 4
     - at 1.000 ns; the chain ports' functional multicycles are 6 and 5
   * - masks
     - release 1.3's base layers with release 1.4's metal change
     - every mask new
   * - pins, pin order, outline, bumps, supplies, UPF, power sequence of
       domain B
     - as in this document
     - the same
   * - function, register map, ID and BUILD
     - as in the interface document
     - the same
   * - scan
     - 17 chains, shifted at 100 MHz
     - the same chains and ports; the lengths are those of the build's
       scan description

The grade is told apart by the part's marking, not by a register, so
software cannot read it from the block. The
timing models, SDC files and SPEF of one grade must never be used with the
other's GDS or netlist. The 1.0 GHz column gives targets. The measured
figures of the 1.0 GHz layout are given in the record of run 034 (release 1.5, commit
5fcd4ca, run 035).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``clk``
     - 1.0 GHz core clock. The block's tree is balanced to its own registers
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

From release 1.2 the block gates its own clock: each SRAM is clocked only in
the cycles in which it is enabled, and register groups that load at most once
a slot, a packet or an access have a clock gate (97 in each lane in the
1.0 GHz grade and 94 in the 850 MHz grade, 20 in the top's own units, with
copies placed by their registers). Every gate is
inside the block and needs nothing from the chip. Each is open while any
synchronous reset of its registers is asserted, and ``scan_en`` opens every
gate; ``test_mode`` opens only the CAM's key gates, as before. The timing
model's clock latency includes the gates.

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

Every view is built by ``make`` from a clean checkout, and none is committed.
The 1.0 GHz grade's views are under ``build/flow/``, where ``make handoff``
builds the set below and lists it, with each path and make target, in
``build/flow/oeta_rmx/handoff/views.txt``. Releases 1.0 to 1.4 are rebuilt
from their own commits, as the README says, and their views have the same
ports, pin shapes, pin order and outline.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - view
     - path under ``build/flow/``
     - make target
   * - GDS, the partition and every SRAM merged
     - ``oeta_rmx/final/oeta_rmx.gds``
     - ``gds-top``
   * - routed database, DEF, netlist
     - ``oeta_rmx/final/final.odb``, ``final.def``, ``final.v``
     - ``gds-top``
   * - SPEF at SS, TT and FF
     - ``oeta_rmx/final/spef/SS.spef`` (and ``TT``, ``FF``)
     - ``extract-top``
   * - abstract LEF
     - ``oeta_rmx/handoff/oeta_rmx.lef``
     - ``handoff-views``
   * - timing model at SS, TT and FF
     - ``oeta_rmx/handoff/oeta_rmx_slow.lib`` (and ``typical``, ``fast``)
     - ``handoff-views``
   * - SDC of each mode and corner
     - ``oeta_rmx/handoff/sdc/oeta_rmx_func_SS.sdc`` and the others
     - ``handoff-views``
   * - pin order
     - ``oeta_rmx/handoff/pin_order.txt``
     - ``handoff-views``
   * - scan description
     - ``oeta_rmx/final/views/oeta_rmx_scan.txt``
     - ``scan-description``
   * - partition's GDS, database, DEF, netlist
     - ``rmx_lane_b/final/``
     - ``gds-lane_b``
   * - partition's abstract and timing views
     - ``rmx_lane_b/final/views/``
     - ``routed-views-lane_b``
   * - partition's SPEF at SS, TT and FF
     - ``rmx_lane_b/final/spef/``
     - ``extract-lane_b``

The UPF is ``upf/oeta_rmx.upf``.

Spare cells and the revision byte
---------------------------------

From release 1.3 both levels carry spare groups for a fix in metal after the
base layers are made. Releases 1.3 and 1.4 have 53 groups at the top (52 on
``clk``, ``spare_pclk_0`` on ``pclk`` beside the APB unit) and 28 in
``rmx_lane_b``, and the 1.0 GHz grade's layout places its own by the same
rules. Each group has 21 cells
(2 ``INVx1``, 2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``AOI21x1``, 2
``OAI21x1``, ``NAND3x1``, ``NOR3x1``, ``XOR2x2``, ``AO22x1``, ``HB1xp67``, 2
``SDFHx1``, ``ICGx1``, ``TIELOx1``). Every standard cell lies within 30 um of
a group of its own domain. ``make spare-tables`` writes the tables from the
routed DEF and netlist of each level, with ``flow/spare_tables.py``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file under ``build/flow/oeta_rmx/handoff/``
     - columns
   * - ``oeta_rmx_spares.csv``, ``rmx_lane_b_spares.csv``
     - instance, kind, master, domain, clock, x and y in um, group
   * - ``oeta_rmx_revision.csv``
     - bit, instance, cell, x and y in um, whether it drives the bit, net

A fix changes connections only, on M2 and above, and keeps every cell where
it is:

* A gate: take the spare's inputs off its group's tie net (``<group>_low``)
  onto the signals, and connect its output to the load. Outputs of
  combinational spares are open in the base.
* A flop: the two flops of a group share the group's clock gate, whose
  enable is the domain's reset. Drive the gate's enable with the OR of that
  reset and the load enable (a ``NOR2`` and an ``INV``), and the flop's D with
  the data gated low by the reset (an ``INV`` and a ``NOR2``), so that the
  flop still clears at reset. The flop stays in its scan chain.
* Out of domain B: inside the partition, replace the tie-low of
  ``spare_out[i]`` by a register's output; at the top, take the load from
  the open output of ``u_clamp_spare`` bit *i*, which reads 0 while
  ``b_isolate`` is 1. Into domain B: replace the top's tie-low on
  ``spare_in[i]`` by a register's output, and load the port's open net in
  the partition. The ports carry the 0.500 ns budgets of the other ports.
* The revision byte: move the read data's connection of bit *i* from one
  tie cell of the pair to the other (``revision_low[i]`` to
  ``revision_high[i]`` or back).

``make metal-trial`` shows the procedure on a copy of the routed top
(``flow/metal_trial.tcl``): it sets the revision byte to 0x02 and wires
spare crossing 0 into a spare ``NAND2``, reroutes the six nets it touched,
and runs sign-off's frozen check (base layers, ports, pins, pin order,
outline), routing and DRC on the result. Run 028 made it on release 1.3's
top, and the 1.0 GHz grade's targets include the same trial on its own top. A fix that uses a spare
flop must also keep the scan chain and the four-state reset behaviour, and
a fix inside the partition changes its abstract's timing, so both levels'
sign-off runs again.

Release 1.4
~~~~~~~~~~~

Release 1.4, the 850 MHz grade, is commit 198357b. It is release 1.3's
layouts with a change in metal only, so against release 1.3 the chip team
replaces only what the wiring gives: each level's GDS, routed database, DEF,
netlist, SPEF, timing models, SDC files and spare tables. At that commit
``make eco`` builds them under ``build/eco/`` (the same paths as above, with
``build/eco`` for ``build/flow``). The base layers, every cell and its place,
the ports, pins, pin order, outline, abstract, UPF and scan description are
those of release 1.3, and the partition's LEF is byte for byte release
1.3's. Its function adds the transport error indicator drop on both links,
STATUS[1] with its clear by CTRL[2], and ID 0x524D5802 (interface
document, sections Input link and Link B power lost).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - file under ``build/eco/``
     - contents
   * - ``oeta_rmx/plan/used_spares.csv``, ``rmx_lane_b/plan/used_spares.csv``
     - each spare used: instance, kind, group, the signal it gives, distance
       in um from the logic it joins
   * - ``oeta_rmx/final/changed_nets.txt``, ``rmx_lane_b/final/changed_nets.txt``
     - each net whose connections changed, its routed length in um and its
       pin count; no other net's wiring changed
   * - ``oeta_rmx/handoff/oeta_rmx_changed_layers.tsv`` and
       ``rmx_lane_b_changed_layers.tsv``
     - each layer that differs from release 1.3's GDS, with the shapes only
       in one of them and the area of their difference
   * - ``oeta_rmx/handoff/*_spares.csv``
     - the spare tables with a column that marks the used spares

The masks that change are the metal and via layers that the tables list
(run 030; the release run 031 at commit 198357b built the same layouts). A
later metal fix of the 850 MHz grade starts from these databases, and the
spares already used are marked in the tables.

The abstract blocks every routing layer over the whole die, M9 aside. Its
supply pins are the M9 straps under the package's bumps: 8 shapes of VDD, 8
of VDD_B and 20 of VSS, each 1.8 um wide and up to 16 um long. The three
switched-rail bumps over the north-east corner have no pin.

Each timing model is written in a session with its own corner alone, from
the functional constraints without a driving cell on the clock port, with the
partition's routed model and the extracted parasitics of that corner. The
models carry the 5% derate in their setup and hold checks but not in their
clock-to-output arcs or the clock latency, so the chip must time them with
its own 5% cell derate. The model leaves out the false path to ``scan_out``,
so it is tighter there than the block. Timed with that derate, each model
matched the routed top port by port within 0.8 ps in release 1.0 (run 018)
and within 0.7 ps in release 1.2 (``make handoff-compare``, run 026). The
1.0 GHz grade's models are written the same way at 1.000 ns and matched
its routed top port by port within 0.9 ps at SS, 0.5 ps at TT and 0.3 ps at
FF (run 034).

The SDC files are the committed constraints with the port budgets resolved:
each input and output delay counts from the clock port, with the mean
register latency of that corner added, and every exception keeps its reason
as a comment. They need no script of this project. Each file, read back on
the routed top with its corner's parasitics, gives every end the slack of the
committed constraints within 0.1 ps when clock pessimism removal is off on
both sides (``make handoff-sdc-readback``). With it on, the files are up to
22.3 ps tighter at port ends, because their port delays count from the clock
port and so take no credit for a shared clock path.

The pin order lists each pin's edge, its order along the edge, its position
in um from the south-west corner, and its layer, generated from the routed
DEF.

The SRAM timing views are typical only, so every figure that rests on them
is an estimate with a 10% derate.

Test
----

The block has 17 scan chains: 0 to 7 on ``clk`` in the always-on domain, 8 on
``pclk`` and 9 to 16 in domain B. Shift at 100 MHz with ``test_mode`` and
``scan_en`` at 1 and ``b_isolate`` at 0. The kit's scan flop has only an
inverted output, so each chain inverts at every flop.

The scan description is traced from the routed databases. For each chain it
gives the scan-in and scan-out ports, the shift clock, the domain, the length
and the inversion of scan-out against scan-in, then each flop from scan-in to
scan-out with its inversion against scan-in:

::

   chain N scan_in PORT scan_out PORT clock PORT domain always_on|lane_b length L inversion I
     POSITION INVERSION INSTANCE

.. list-table:: Chains of releases 1.3 and 1.4
   :header-rows: 1

   * - chains
     - clock
     - domain
     - flops
   * - 0 to 7
     - ``clk``
     - always-on
     - 894 or 895 each, 7,156 in all, 104 of them spare flops (release
       1.2: 881 or 882, 7,052)
   * - 8
     - ``pclk``
     - always-on
     - 138, 2 of them spare flops (release 1.2: 136)
   * - 9 to 16
     - ``clk``
     - domain B
     - 650 or 651 each, 5,202 in all, 56 of them spare flops (release
       1.2: 643 or 644, 5,146)

The 1.0 GHz grade has the same chains, ports, clocks and domains. The
registers that its cuts add change the lengths, which its own scan
description gives.

The spare flops shift like the others. Their D is tied low and their gates
open only in reset and shift, so they clear at reset and hold their data in
capture cycles.

Cycles with ``test_mode`` at 1 overwrite the CAM keys (the interface
document gives the value), so software writes them again after scan test.

Each lane has a March C- memory test over its seven SRAMs. Writing 1 to bit 0
of CTRL starts link A's, bit 1 link B's. STATUS shows each test's busy, done
and failed bits (4 to 6 for link A, 8 to 10 for link B). From release 1.1
each lane's MEMORY FAILS register (0x13FC for link A, 0x23FC for link B) has
one bit for each of its SRAMs, so a failure is logged by instance.
From release 1.2 each SRAM's clock is gated by its chip enable, and the
memory test opens it for every access; ``scan_en`` opens every clock gate
in shift. A test
takes 2,563 cycles, during which the lane's ``rx*_tready`` is low.

The tester reads the results in this order:

#. Write CTRL with both bits set, or bit 0 alone when domain B is off.
#. Read STATUS until the done bit of each lane under test is 1. An access to
   a lane's window while its test runs ends with PSLVERR.
#. Read STATUS once more and, for each lane whose failed bit is 1, read that
   lane's MEMORY FAILS. Each bit set names one SRAM, as the interface
   document's table of memory test results gives.
#. Configure both lanes again, because the test overwrites every memory.
