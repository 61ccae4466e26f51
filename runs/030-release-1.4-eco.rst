030 Release 1.4: the metal-only ECO of both levels
==================================================

Release 1.4 changes release 1.3's routed layouts in metal only (plan,
section "Release 1.4: a metal-only functional change"). ``make eco`` applies
``eco/`` to a copy of the sources, plans each level's change on release
1.3's routed netlist and DEF (``flow/eco_plan.py``), makes it on release
1.3's routed database (``flow/eco.tcl``), and builds the GDS, views, SPEF,
hand-off and scan description from the result with the base rules. The
record runs from the first ECO layouts to those of commit 04b7d02, on which
both ECO configurations signed off with ``--record``:
``SIGNOFF PASS rmx_lane_b_eco: 29 passed`` and ``SIGNOFF PASS oeta_rmx_eco:
30 passed``, with the frozen base layers, ports, pins, pin order and outline
against release 1.3's routed DEF of each level, no cell added, removed,
moved or resized, and the goals. Release 1.3's figures are those of run 028.

Insertion points
----------------

The ECO stage times each point before and after the change with the layout
tool's timer on the flow's own extraction (``endpoint_slack.tsv``). The
indicator's point needed about 80 ps at the top and 95 ps in the partition;
every point had over 260 ps, so the indicator joins the framing check
combinationally and needs no register of its own.

.. list-table:: Slack at the insertion points (ps)
   :header-rows: 1

   * - level
     - endpoint
     - setup at SS, 1.3
     - setup at SS, ECO
     - hold at FF, 1.3
     - hold at FF, ECO
   * - partition
     - ``u_lane_b.u_ingest.error_1``
     - 440.6
     - 338.6
     - 78.5
     - 111.6
   * - partition
     - ``u_lane_b.u_ingest.packet_bad``
     - 403.6
     - 299.1
     - 48.2
     - 48.2
   * - top
     - ``u_lane_a.u_ingest.error_1``
     - 473.1
     - 409.0
     - 74.4
     - 74.5
   * - top
     - ``u_lane_a.u_ingest.packet_bad``
     - 424.4
     - 357.0
     - 54.1
     - 54.0
   * - top
     - ``u_regs.read_data[1]``
     - 265.8
     - 234.4
     - 51.5
     - 53.0
   * - top
     - STATUS[1] flop ``spare_top_44_flop_1``, D
     - tied
     - 540.8
     - tied
     - 41.5
   * - top
     - its gate ``spare_top_44_gate``, enable
     - 702.0
     - 442.0
     - 167.3
     - 94.0

The partition's indicator reads its register's QN over a 94 um net and
costs about 100 ps there, more than the 60 ps that the plan allowed, with
300 ps left. No point needed a spare buffer or a hold fix.

What the stage found
--------------------

In the partition, synthesis left the complement of the framing error as one
net (``_22544_``) that both ``error_1`` and ``packet_bad`` load, ahead of
the reset, so the change is that net ANDed with the indicator's complement
on the first beat. At the top the only shared net is ``error_1``'s D itself,
the framing error already gated by ingest's reset term, so the indicator
joins it with the same term. The first-beat, word, top-space and indicator
nets are found by their function of the registers that feed them, evaluated
over every input combination; the CTRL write decode is the memory test
start's, less its write data bit.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - group
     - cells and what each gives
   * - partition
     - ``spare_lane_b_2``, 20 um from ``error_1``
     - 2 INV (the indicator from its register's QN; the new framing net),
       2 NAND2 (no indicator on the first beat; framing error or indicator)
   * - top
     - ``spare_top_8``, 15 um from lane A's ``error_1``
     - 2 INV, NAND2, NAND3 (the indicator on the first beat out of reset,
       joined with the framing error)
   * - top
     - ``spare_top_44``, 5.0 um from ``u_regs.read_data[1]``
     - the flop and its gate (STATUS[1]), NAND3 (CTRL write decode), 2 NOR2
       (clear; neither reset nor clear), 2 NAND2 (gate enable; read data
       bit 1), OAI21 (next state), INV (STATUS[1] from the flop's QN)
   * - top
     - ``spare_top_42``, 18 um
     - NAND3 (STATUS[1] read term)

The partition used 4 of its 588 spare cells, in 1 of 28 groups, and the top
14 of 1,113, in 3 of 53 groups; 584 and 1,099 are left, and every group
that lies by the register block, the configuration windows, the memory
tests, the scheduler and the output stage but these three is whole. The
revision bits 0 and 1 moved within their pairs (2 loads each), so ID reads
0x524D5802. The other flop of ``spare_top_44`` shares the wider enable and
still loads its tied-low D; the spare check passes it as gated by the
reset through the used gate.

.. list-table:: The ECO stage
   :header-rows: 1

   * - level
     - nets changed
     - their routed length
     - stage time
     - sign-off's nets rerouted
   * - partition
     - 8
     - 202.7 um
     - 6 s
     - 8
   * - top
     - 34
     - 375.6 um
     - 13 s
     - 34

On the way
----------

.. list-table::
   :header-rows: 1

   * - step
     - what it showed
     - kept
   * - the changed nets' wires destroyed and routed again, as in release
       1.3's metal-only trial
     - sign-off counted 35 nets rerouted in the partition for 8 changed: the
       router had ripped up 27 neighbours
     - no
   * - every other routed net's wire detached and its shapes given as
       special wires while the changed nets route, then attached again
     - 8 nets rerouted, every other wire as in release 1.3; 26,202 nets
       held in under a second
     - yes
   * - lane A's indicator gated by the lane reset register
     - sign-off's equivalence and rtl checks found ``error_1`` and
       ``packet_bad`` differing from the patched RTL: ingest is also held in
       reset through the lane's memory test, whose busy flag joins the reset
       term of ``error_1``'s driver
     - no: the plan takes the driver's own reset term (``net8904``)
   * - the project's equivalence job on each routed ECO netlist
     - no answer: the tree's 59 cloned clock gates have no partner, on the
       base as on the ECO (1,444 s and 1,657 s)
     - no: sign-off's equivalence and rtl checks prove the ECO netlists

Masks
-----

``checks/gds_layers.py`` compares each level's ECO GDS with release 1.3's
(``make check-gds-layers``). Every placed instance, cell master and layer
below M1 is the same at both levels. The layers that differ are M1 to M7
and V1 to V6. M1's shapes differ only by the pads of new V1 vias inside cell
pins, and its area does not change, so M1's mask is the same. The masks of
the change are therefore M2 to M7 and V1 to V6 (12 masks), in the partition
and at the top. The long nets that the partition's change joins run on M5
to M7, so those masks change too.

.. list-table:: Changed layers against release 1.3 (shapes only in 1.3 / only in 1.4, area of the difference in um2)
   :header-rows: 1

   * - layer
     - partition
     - top, the partition inside
   * - M1
     - 5 / 9, 0.00
     - 58 / 73, 0.00
   * - M2
     - 39 / 80, 0.28
     - 301 / 411, 1.46
   * - V1
     - 5 / 9, 0.00
     - 58 / 73, 0.04
   * - V2
     - 12 / 35, 0.02
     - 96 / 157, 0.08
   * - M3
     - 35 / 85, 0.74
     - 222 / 405, 3.12
   * - V3
     - 6 / 18, 0.01
     - 30 / 91, 0.05
   * - M4
     - 11 / 44, 0.34
     - 70 / 212, 3.18
   * - V4
     - 1 / 10, 0.01
     - 12 / 42, 0.03
   * - M5
     - 4 / 62, 0.88
     - 21 / 135, 3.18
   * - V5
     - 1 / 19, 0.02
     - 1 / 29, 0.02
   * - M6
     - 5 / 53, 3.82
     - 5 / 71, 5.30
   * - V6
     - 2 / 16, 0.02
     - 2 / 18, 0.02
   * - M7
     - 3 / 25, 0.44
     - 3 / 28, 0.46

Sign-off against release 1.3
----------------------------

The release 1.3 columns are sign-off runs of release 1.3's layouts in this
working folder with the locked testbench: the partition's run 028 figures,
and a whole run of the top (``SIGNOFF PASS oeta_rmx: 31 passed``) made
again after its folder was lost, with the same figures as run 028. The
release 1.4 columns are the ECO configurations' runs with ``--record``.

.. list-table:: Slack of ``rmx_lane_b`` and ``rmx_lane_b_eco`` by mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.3
     - setup, 1.4
     - hold, 1.3
     - hold, 1.4
   * - func
     - SS
     - +61.9
     - +61.9
     - +32.2
     - +32.2
   * - func
     - TT
     - +288.9
     - +288.9
     - +19.6
     - +19.6
   * - func
     - FF
     - +360.7
     - +360.7
     - +8.1
     - +8.1
   * - shift
     - SS
     - +4693.0
     - +4692.9
     - +32.2
     - +32.2
   * - shift
     - TT
     - +4775.6
     - +4775.6
     - +19.6
     - +19.6
   * - shift
     - FF
     - +4820.9
     - +4820.9
     - +8.1
     - +8.1

.. list-table:: Slack of ``oeta_rmx`` and ``oeta_rmx_eco`` by mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.3
     - setup, 1.4
     - hold, 1.3
     - hold, 1.4
   * - func
     - SS
     - +53.6
     - +53.6
     - +37.0
     - +37.0
   * - func
     - TT
     - +364.8
     - +364.8
     - +22.5
     - +22.5
   * - func
     - FF
     - +434.1
     - +434.0
     - +12.5
     - +12.5
   * - func_b_off
     - SS
     - +53.6
     - +53.6
     - +37.0
     - +37.0
   * - func_b_off
     - TT
     - +364.8
     - +364.8
     - +22.5
     - +22.5
   * - func_b_off
     - FF
     - +434.1
     - +434.0
     - +12.5
     - +12.5
   * - shift
     - SS
     - +947.0
     - +947.0
     - +37.0
     - +37.0
   * - shift
     - TT
     - +1026.8
     - +1026.8
     - +22.5
     - +22.5
   * - shift
     - FF
     - +1068.1
     - +1068.1
     - +12.5
     - +12.5

.. list-table:: Power by sign-off's groups at TT on the workload run (mW), cell area and other figures
   :header-rows: 1

   * - figure
     - top's own, 1.3
     - top's own, 1.4
     - partition, 1.3
     - partition, 1.4
   * - internal
     - 5.476
     - 5.476
     - 3.946
     - 3.946
   * - switching
     - 2.161
     - 2.162
     - 1.491
     - 1.491
   * - leakage
     - 0.925
     - 0.925
     - 0.927
     - 0.927
   * - clock
     - 2.248
     - 2.248
     - 1.539
     - 1.540
   * - sequential
     - 3.373
     - 3.373
     - 1.986
     - 1.986
   * - combinational
     - 1.049
     - 1.049
     - 0.670
     - 0.670
   * - total (the top's own, without the partition)
     - 20.962
     - 20.962
     - 18.764
     - 18.765
   * - slice, the partition included
     - 39.726
     - 39.727
     - 
     - 
   * - cell area (um2)
     - 6212.03
     - 6212.03
     - 4069.26
     - 4069.26
   * - wire length (um)
     - 325203
     - 325405
     - 245337
     - 245473
   * - static IR drop, worst rail (%)
     - 0.87
     - 0.87
     - 0.15
     - 0.15
   * - mutants (control draw) (%)
     - 96.7 (85)
     - 100.0 (85)
     - 93.3 (100)
     - 93.3 (100)

Setup and area are unchanged; hold moved by 0.02 ps at most and power by
0.001 mW, the cost of 18 spares switching. The top's wire grew by 202 um
and the partition's by 136 um. The top's mutant figure rose because the
patched testbench catches release 1.3's survivor 10 (a read that clears
counter 7).


Checks
------

``make eco-checks``'s checks (``make checks`` and the memory test's bad
inputs with ``CHECK_SOURCE=build/eco/source`` and ``CHECK_REVISION=0x02``,
then the GDS comparison) passed on the final ECO layouts, 470 result lines
and no failure: unclamped nets 0 of 233; Vt mix 3.8% SLVT; utilization
54.1%; latency 8 cycles for 3,102 packets; 12.000 cycles a packet and
106.6 Gb/s; four-state reset with ID 0x524D5802; the power-cycle
simulations on the patched RTL, the synthesized patched RTL and the routed
ECO netlists (41,113 cycles, link A bit for bit, no always-on flop unknown);
all twelve runs of the patched testbench on both routed ECO netlists
together (``make check-bench-routed``; the patched testbench fails 5 of
them on release 1.3's netlists); flat timing +42.0 ps setup at SS and
+11.7 ps hold at FF in every mode; scan shift through all 17 chains with
the used flop at place 80 of the top's chain 1, every chain as in release
1.3; the memory test with 14 planted faults and its 4 bad inputs;
configuration read back after each lane's test; skew 69.7 ps at SS and
51.9 ps at FF over both levels' registers; power by unit; the spare check
with the used spares listed, every other spare tied, open and gated by the
reset, and the used gate's enable holding the reset; the GDS comparison.
The lockstep check is left out of the ECO's checks: it judges release
1.2's clock gates against the ungated RTL, and the ECO changes no gate.

Sign-off's mutant draws of the patched RTL hold no mutant in the changed
logic, so ``make check-eco-faults`` plants 24 faults there, each a sed
script in ``tests/cases/eco_faults/``: six in the indicator term, the
revision byte, and seventeen in STATUS[1]'s set, clear, hold and read. The
patched testbench caught 21. Three passed all its twelve runs: a clear that
wins over isolation in its last cycle and a bit set for two cycles after
isolation, whose reads fall in the sweep's window where the model accepts
either value, and a reset that clears the bit, which changes nothing at the
top since the registered isolation is 1 through reset. A unit testbench of
the register block (``tests/rmx_regs_power_lost_tb.sv``, ``make
check-power-lost``), which drives the issue cycle and the registered
isolation itself and checks every STATUS read exactly, catches all three:

::

   PASS  eco faults: 24 of 24 faults caught, the control passes, 1235 s

The unit testbench fails on a copy that reads STATUS[1] as the bit and not
isolation (95 errors). The third fault is caught only with the registered
isolation held at 0 through a reset, which the chip never does.

``make eco-checks`` was then run whole on the final layouts: it passed in
30 minutes with no failure (the checks, the GDS comparison, ``make
check-eco-faults`` with 24 of 24 faults caught, and ``make
check-power-lost``).


Not done
--------

* The release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean
  checkout) has not been made.
* The project's equivalence job gives no answer on routed netlists; the ECO
  netlists rest on sign-off's equivalence and rtl checks.
