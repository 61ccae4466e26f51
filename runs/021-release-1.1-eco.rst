021 Release 1.1: MEMORY FAILS as an ECO on 1.0's layouts
========================================================

Release 1.1 adds each lane's MEMORY FAILS register (the interface document,
Memory test results) to the routed databases of 1.0 by the ECO stage
(``flow/eco.tcl``), the partition first. ``make eco`` started from 1.0's
routed databases, which the build folder held byte for byte as run 019,
applied the patches of ``eco/`` to a copy of the sources and ran the stage on
each level with the scripts of commit b5b2033. Both ECO configurations then
ran whole with ``--record``, and ``make eco-checks`` ran the project's checks
on the ECO's layouts.

::

   SIGNOFF PASS rmx_lane_b_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oeta_rmx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       5 of 5 items passed      (each level: ports, pins, pin_order, outline, placement 0 changes)
   PASS  goals        12 of 12 items passed    (oeta_rmx_eco)
   PASS  levels       1 of 1 items passed      build/signoff/rmx_lane_b_eco/report.json says PASS
   PASS  equiv        7196 of 7196 registers' next states proved equal to the synthesised netlist

What changed
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rmx_lane_b``
     - ``oeta_rmx``
   * - cells added
     - 38: the 37 of the change and one slew buffer
     - 73: the 37 of the change and 36 slew and length buffers
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 91
     - 131
   * - scan chain joined
     - 6, 642 to 650 flops
     - 5, 881 to 889 flops
   * - setup at SS, 1.0 and 1.1
     - +36.5, +39.1 ps
     - +57.5, +57.5 ps
   * - hold at FF, 1.0 and 1.1
     - +11.7, +11.7 ps
     - +13.2, +13.2 ps
   * - cell area, 1.0 and 1.1
     - 4,071.2, 4,077.1 um2
     - 6,257.7, 6,266.3 um2
   * - power, 1.0 and 1.1
     - 35.9, 35.9 mW
     - 75.66, 75.68 mW
   * - static drop
     - 0.30% VDD_B
     - 1.42% VDD

Removed fill is not counted: the stage takes all fill out and the finish
stage puts it back around the new cells. Setup and hold are those of every
mode; ``func_b_off`` and ``shift`` keep the figures of 1.0 as ``func`` does.

The partition's worst path is 1.0's, the clock model's SRAM read to
``join_deadline[23]``, now 2.6 ps better: one of the new flops hangs on the
clock leaf of that path's capture register, whose clock then arrives 1.5 ps
later. The top's worst path is unchanged to the tenth of a picosecond.

.. image:: ../doc/pictures/oeta_rmx_eco_cells.png
   :alt: the top's 73 new cells in red, along lane A's logic and its SRAMs

.. image:: ../doc/pictures/rmx_lane_b_eco_cells.png
   :alt: the partition's 38 new cells in red

Each fail bit sits beside its SRAM's compare register, and the read decode
beside the window's read register, so at the top the seven bits cross lane
A's 200 um of logic to reach it; the 36 buffers at the top are on those
wires and on the clear net that reaches all seven. The estimate of 45 cells
had not foreseen them, and the goal of 90 held.

Routing
-------

The edits' incremental global route rerouted 73 nets in the partition and
74 at the top, each with no overflow on any layer, and the detailed route
wired them and kept every other wire, ending with no violation at either
level. The repair on extracted wires then needed no setup or hold work:
after the edits, the stage's own extraction read setup at +35.1 ps and hold
at +12.5 ps in the partition, +47.7 and +11.3 ps at the top, against +5 and
+8 ps that would call for it. Sign-off's DRC and routing checks found no
violation, short or open.

What failed on the way
----------------------

* The first partition run failed ``power``, ``ir`` and ``parasitics``: the
  new flops were named with bare brackets, and sign-off's extraction named
  them with escaped ones, as the start's flops are named. The stage now
  escapes them, and names the new nets without brackets.
* Its ``electrical`` check found the clear net of the fail bits, which
  reaches the lane's seven compare registers, at 438 ps of slew against
  320 ps. The stage now runs ``repair_design`` after the edits.
* That repair, left to itself at the top, also buffered start nets for the
  tool's own rules on long wires and on wires at hardened blocks (40 buffers
  in 32 nets). It now holds every net that the edits did not touch.
* A hold repair with a margin pads narrow hold ends of its own accord: it
  added 91 buffers on start paths that sign-off had passed. It now runs only
  where hold falls under 8 ps, and did not run.

Checks on the ECO's layouts
---------------------------

``make eco-checks`` passed with 434 result lines and no failure: unclamped
nets 0 of 229, Vt mix 5.7% SLVT, utilization 54.3%, latency, throughput
106.6 Gb/s, the four-state reset check, acceptance on the patched RTL and on
the synthesized and routed netlists (41,113 cycles, 15 restamps of each
drift sign), flat timing (+33.4 ps setup at SS, +11.6 ps hold at FF), scan
shift through all 17 chains (12,198 ``clk`` and 136 ``pclk`` positions, each
window distinct), skew, and the memory test:

::

   PASS  chain 5: top, 889 flops on clk, inverting, 922 of 1811 shifts compared, 0 mismatches
   PASS  chain 15: partition chain 6, 650 flops on clk, not inverting, 1161 of 1811 shifts compared, 0 mismatches
   PASS  memory test cases: 4 bad inputs failed as they must

The memory test planted a stuck bit in each of the 14 SRAMs in turn, on the
patched RTL and on both routed netlists. Each set exactly its own bit of its
own lane's MEMORY FAILS and left the other lane at 0, STATUS's failed bit
followed, and after the fault was turned off the lane's next test cleared
the bit. The bad inputs are a copy with the bits of buffer banks 0 and 1
exchanged, a copy that keeps the map when a test starts, an unexpected
fault and a fault planted in no macro. The scan description of both levels
was traced from the ECO's databases and matched the chain lists.

The equivalence checker proved each level's ECO netlist equal to the
synthesis of the patched RTL, and sign-off's ``equiv`` and ``rtl`` passed
with that synthesis as ``files.synth``. The sign-off bench ran 12 runs, the
new ``memory_fails`` among them. Mutants reached 96.7% at the top and 93.3%
in the partition, with the same five survivors as 1.0.

Not checked
-----------

* The sign-off bench reads MEMORY FAILS only with healthy SRAMs, so it sees
  0 and cannot tell 1.1 from a register that always reads 0; only the
  memory test's planted faults show the bits set.
* An RTL that cleared the map when a test ends, not when it starts, would
  pass the memory test too, since the register answers PSLVERR during the
  test.
* The skew check reads the ECO's routed databases with estimated wires, as
  it read 1.0's clock tree databases.
