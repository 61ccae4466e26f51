026 Release 1.2's layouts: clock gates, sign-off and power
==========================================================

Both levels were synthesized and laid out again from the RTL with the clock
gates of the specification's section "Release 1.2: power recovery", and
signed off. The record runs from the first layouts with the gates to the
layouts of commit 74f3dc6, on which both levels signed off with
``--record``: ``SIGNOFF PASS rmx_lane_b: 28 passed`` and ``SIGNOFF PASS
oeta_rmx: 30 passed``, the partition's run, the frozen check against release
1.0's routed top and the goals included. Every project check then passed on
those layouts (``make -k checks check-cases``). Every figure below is from
those runs unless its row names another; release 1.1's figures are those of
runs 021 and 024.

The first layouts with the gates
--------------------------------

The gates went in with the RTL of commits 2ff9e88 and 121786e; each step
below was judged at the tree or at global route and kept.

.. list-table:: Partition after the tree, flow's report
   :header-rows: 1

   * - step
     - what it showed
     - kept
   * - SRAM gates as the RTL has them (``ICGx1``), at the SRAM clock buffer's
       tree level
     - the gate drove a macro's clock pin with a 385 ps edge and 196 ps of
       delay; 1,791 hold buffers
     - no
   * - SRAM gates at a buffer's strength (``ICGx4``), one tree level higher
     - the SRAMs clocked with their registers again; 1,192 hold buffers
     - yes
   * - the kit's delay cells (``HB1xp67`` to ``HB4xp67``) for hold repair
     - 990 hold buffers in less area
     - yes
   * - each program's head slot and deadline behind a gate of its own
       (94 gates a lane)
     - their hold multiplexers gone; 855 hold buffers, design area 10,822 um2
       (release 1.1: 10,883)
     - yes

Register gates are cloned by location where their registers spread over
more than 40 um: the partition's 165 gates (94 register gates, 7 SRAM gates
and the CAM's 64 key gates) have 44 copies, and the top's 185 have 48.
Scan chains are stitched in columns of about 5 um (run 025).
Resizing the scan flops, tried in a scratch run for run 025, is not part of
the flow.

Sign-off of those layouts
-------------------------

.. list-table:: Whole sign-off runs, in order
   :header-rows: 1

   * - layouts
     - partition
     - top
   * - first layouts (flow of 7a603c5)
     - +42.7 / +9.1 ps, 18.63 mW, 4,010.6 um2; failed electrical (12 pins of
       the scan-enable net up to 0.336 ns against 0.32) and record
     - +40.5 / +11.6 ps, 39.59 mW, 6,094.1 um2; failed frozen (601 pins
       moved, 545 pin order changes), electrical (29 pins of the scan-enable
       tree), levels and record
   * - top's pins kept, slew repair with a margin at global route
     - +31.3 / +10.9 ps; electrical failed again, the same net at 0.343 ns
     -
   * - slew repair with ``scan_en`` and ``test_mode`` freed
     - SIGNOFF PASS with ``--record``, +31.3 / +10.0 ps, 4,013.9 um2
     - +98.8 / +12.0 ps, 39.64 mW, 6,084.0 um2; frozen and electrical passed;
       gatesim failed from one random start (below)
   * - partition's setup repair to 30 ps at global route (74f3dc6)
     - SIGNOFF PASS, +56.3 / +8.7 ps, 18.64 mW, 4,016.2 um2
     - SIGNOFF PASS, +85.7 / +10.9 ps, 39.64 mW, 6,085.9 um2

Their causes and fixes:

* Frozen pins. The top's floorplan placed its pins anew, and the gates
  changed the netlist that the pin placer follows. The floorplan now places
  the 617 signal pins from a committed table generated from release 1.0's
  routed top (``flow/frozen_pins.py``, ``make frozen-pins``), and checks that
  every port is placed by it. Frozen ports, pins, pin order and outline then
  passed.
* Slew. The functional constraints hold ``scan_en`` and ``test_mode`` at 0,
  and a net held constant gets no slew in the flow's timer, so the scan-enable
  tree read 10 ps where sign-off read 343 ps. Each slew repair and the final
  electrical report now free those two ports first; a margin of 10% on slew
  and load is kept at global route.
* Gatesim. From random start 3, the top's routed netlist gave lane B a
  register access before the lane's reset had acted, and the clock model's
  assertion stopped every run. The RTL's three assertions now judge only
  after their unit's first reset (commit 41bb961); synthesis gives the same
  netlist, and gatesim then passed all 24 runs.
* Flat timing. With the partition at +31.3 ps alone, the project's flat
  timing of both levels read its worst path (``pair_key`` to ``group_key``
  in the lane select) at +16.7 ps, under the 20 ps margin. The partition now
  repairs setup to 30 ps at global route: its flow's final slack rose from
  +23.7 to +48.5 ps for 2 um2, and flat timing to +44.7 ps.

Power
-----

Sign-off's power check, at TT on the workload run, as
``checks/power_units.py`` sums it (``make power-units``):

.. code-block:: text

   power of rmx_lane_b: ... power 18.639, internal_power 3.887, switching_power 1.425,
     leakage_power 0.926, clock_power 1.392, sequential_power 1.983,
     combinational_power 0.689, macro_power 14.575
   power of oeta_rmx: ... power 39.639, internal_power 5.586, switching_power 2.072,
     leakage_power 0.943, clock_power 2.279, sequential_power 3.372,
     combinational_power 1.058, macro_power 32.930
   power_mw 39.639 mW is the table's sum with the limits' SRAM figures and the partition's own run

The top's macro group holds its SRAMs and the partition's whole run.

.. list-table:: Power by kind, mW, release 1.1 (run 024) and 1.2
   :header-rows: 1

   * - kind
     - top without the partition, 1.1
     - 1.2
     - partition, 1.1
     - 1.2
   * - SRAMs, fixed power of the limits
     - 12.40
     - 12.40
     - 12.40
     - 12.40
   * - SRAMs, their views
     - 16.94
     - 1.89
     - 16.96
     - 2.18
   * - registers
     - 6.15
     - 3.37
     - 4.13
     - 1.98
   * - clock tree and gates
     - 3.04
     - 2.28
     - 1.74
     - 1.39
   * - placement buffers
     - 0.68
     - 0.60
     - 0.17
     - 0.14
   * - hold buffers
     - 0.06
     - 0.02
     - 0.04
     - 0.01
   * - port buffers
     - 0.07
     - 0.05
     - 0.07
     - 0.10
   * - other logic, the scan-enable tree included
     - 0.43
     - 0.39
     - 0.40
     - 0.44
   * - total
     - 39.77
     - 21.00
     - 35.91
     - 18.64
   * - slice (top with the partition)
     - 75.68
     - 39.64
     -
     -

Internal power fell from 23.61 to 5.59 mW at the top and from 20.76 to 3.89
mW in the partition, switching from 2.82 to 2.07 and from 1.83 to 1.43;
leakage stayed at 0.94 and 0.93.

.. list-table:: Power by unit, mW, buffers counted with the unit that they serve
   :header-rows: 1

   * - unit
     - lane A, 1.1
     - 1.2
     - lane B, 1.1
     - 1.2
   * - ingest
     - 0.96
     - 0.56
     - 0.90
     - 0.45
   * - CAM, with its SRAM's view
     - 2.79
     - 0.46
     - 2.77
     - 0.47
   * - clock model, with its SRAM's view
     - 3.12
     - 0.27
     - 3.06
     - 0.30
   * - queue, with its five SRAMs' views
     - 13.65
     - 2.08
     - 13.67
     - 2.38
   * - lane select
     - 0.85
     - 0.75
     - 0.84
     - 0.75
   * - memory test
     - 0.04
     - 0.04
     - 0.04
     - 0.04
   * - lane's own registers
     - 0.43
     - 0.43
     - 0.51
     - 0.53
   * - clock tree
     - 3.02 (whole top)
     - 2.20 (whole top)
     - 1.72
     - 1.32
   * - scan-enable tree
     - under 0.001
     - 0.001
     - under 0.001
     - under 0.001

The top's own units in 1.2 (1.1 in brackets): registers 0.03 (0.66), output
stage 0.35 (0.38), time count 0.16 (0.19), APB 0.11 (0.11), scheduler 0.02
(0.02), and the link pin registers, clamps and reset synchronizers 1.12
(1.17). The registers unit fell most, since its fifteen 32-bit counters
now load only on their events.

.. list-table:: Each means, expected (plan) and measured saving, mW
   :header-rows: 1

   * - means
     - expected, top / partition
     - measured, top / partition
   * - SRAM clock gates
     - 15.1 / 14.8
     - 15.05 / 14.78 (the SRAM views)
   * - register clock gates
     - 2.4 / 1.7, upper bounds
     - 3.54 / 2.50 (registers, and the tree with the gates)
   * - lane A's placement by data flow
     - 0.2 / none
     - not taken (run 025)
   * - scan chain order
     - under 0.05 / under 0.05
     - 0.04 / 0.03 (hold buffers)
   * - all, the rest of the logic included
     - 17.7 / 16.5
     - 18.77 / 17.27

The slice saves 36.04 mW (47.6%) against the 7.7 mW needed, and the
partition 17.27 mW against 3.6. The register gates saved more than the
upper bound: the tree's leaves behind closed gates stop too, and the gated
registers lost their hold multiplexers.

Each SRAM view's internal power divided by its 2.29 mW with a clock edge
every cycle gives the share of cycles in which its clock pin toggled. It
lies within 0.2 of a point above the chip enable's duty of the workload run
(the specification's table), the rest being the views' energy on other
pins: lane A's CAM results 2.3% (duty 2.3%), clock state 1.8% (1.7%),
descriptors 5.7% (5.6%), each bank 8.2% (8.1%); lane B's 2.6% (2.6%), 2.2%
(2.1%), 7.0% (6.8%) and 10.7% (10.5%). Each gate thus passes the clock in
its SRAM's access cycles alone, and the saving rests on the views' clock
energy, as the plan says.

The flow's own estimate of the routed databases (``make
power-estimate-top``, with the gates' duty from the RTL's workload run and
placement wires) gave 39.62 mW for the slice and 18.63 mW for the partition,
within 0.1% of sign-off.

Timing, area, cells
-------------------

.. list-table:: Release 1.1 and 1.2
   :header-rows: 1

   * - figure
     - top, 1.1
     - 1.2
     - partition, 1.1
     - 1.2
   * - setup at SS, worst mode (ps)
     - +57.5
     - +85.7
     - +39.1
     - +56.3
   * - hold at FF, worst mode (ps)
     - +13.2
     - +10.9
     - +11.7
     - +8.7
   * - cell area, sign-off (um2), goal 6,266.25 and 4,077.12
     - 6,266
     - 6,085.9
     - 4,077
     - 4,016.2
   * - power (mW), goal 68.0 and 32.3
     - 75.68
     - 39.64
     - 35.91
     - 18.64
   * - cells at synthesis
     - 29,741
     - 27,853
     - 22,290
     - 21,178
   * - routed cells, taps and fill aside (both levels)
     - 69,741
     - 65,942
     -
     -
   * - SLVT share of routed cells (both levels)
     - 5.7%
     - 6.3%
     -
     -
   * - utilization, flat, at the frozen outline
     - 54.3%
     - 53.7%
     -
     -
   * - static IR drop (VDD / VDD_B / VSS)
     - 1.42 / 0.93 / 1.22%
     - 0.84 / 0.48 / 0.63%
     - 0.30 (VDD_B) / 0.24%
     - 0.21 / 0.21%
   * - clock skew of the level's registers, sign-off, SS (ps)
     - 18.8
     - 35.6
     - 16.1
     - 22.3
   * - clock latency, sign-off, SS (ps)
     - 261.8
     - 293.3
     - 178.3
     - 210.6

The gates add one cell and its leaf buffer to every gated branch, so the
tree is about 32 ps longer at both levels and the skew grew. Over both
levels' registers together (``make check-skew-top``) skew is 47.7 ps at SS
(312.4 to 360.1 ps) and 33.1 ps at FF (release 1.1: 28.6 and 25.6 ps). Flat timing of
both levels (``make check-flat-timing``): +44.7 ps setup at SS and +9.6 ps
hold at FF in every mode (release 1.1: +33.4 and +11.6).

Buffers by stage
----------------

The top's buffers at each saved stage, from the flow's power estimate of
that database (``make power-estimate-top STAGE_DB=...``), against run 016's
count of release 1.0's top:

.. list-table:: Buffers of the top without the partition
   :header-rows: 1

   * - stage
     - placement and setup buffers, 1.0
     - 1.2
     - hold buffers, 1.0
     - 1.2
     - clock tree buffers, 1.0
     - 1.2
   * - global placement and repair
     - 9,726
     - 8,942
     - 0
     - 0
     - 0
     - 0
   * - after the tree
     - 10,730
     - 8,799
     - 994
     - 1,470
     - 262
     - 387
   * - after global route, and routed
     - 10,730
     - 9,525
     - 1,272
     - 2,094
     - 262
     - 387

Release 1.0's first column is run 016's 9,656 placement buffers and 70
slew and wire-length buffers, and 1,004 from setup repair after the tree;
1.2's counts take the scan-enable tree's buffers in. The placement and setup
buffers fell by 1,205, with 1,888 fewer cells from synthesis (the gated
registers lost their hold multiplexers) and run 025's shorter scan wires;
which of the two gave how many was not measured. Hold buffers rose by 822:
leaves behind a gate arrive apart from free ones, and the SRAMs are clocked
earlier (below). They draw 0.02 mW. The tree has 125 more buffers, one leaf
buffer under most gates. In the partition: 1,541 placement buffers at
placement, 1,587 routed, 855 hold buffers after the tree and 1,365 routed,
and 284 tree buffers.

The estimate of each stage, with the partition's estimate of the same stage:
36.04 mW for the slice at placement (clocks ideal, no tree), 39.59 after the
tree, 39.62 after global route and routed.

Hand-off views
--------------

``make handoff`` wrote every view of ``doc/integration.rst`` from these
layouts. The top's timing models, timed with the 5% cell derate, matched
the routed top port by port within 0.7 ps at SS, 0.3 ps at TT and 0.4 ps at
FF (``make handoff-compare``), and every hand-off SDC file read back within
its tolerance (``make handoff-sdc-readback``).

SRAM clocks and hold buffers
----------------------------

From ``make check-skew-lane_b`` and ``check-skew-top`` at SS, the SRAM clock
pins against the mean of their level's registers:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - release 1.2
   * - top
     - 10.2 ps before to 5.8 ps after
     - 51.5 to 24.7 ps before
   * - partition
     - 7.9 to 15.5 ps after
     - 15.6 to 3.5 ps before

The SRAM gates hang one level higher than the buffers that they replace,
and each gated branch of the registers gains a gate, so the SRAMs are now
clocked ahead of their registers at both levels. Their read paths gain the
time; their write data needs hold there instead. Hold buffers driving an
SRAM input pin directly (``make sram-hold-buffers``): none at the top (63 in
release 1.1, run 016) and 145 of the partition's 735 SRAM input pins, with
1,365 hold buffers in the partition in all (not counted for 1.1). The count
takes the buffer next to the pin; run 016 counted each hold buffer whose
chain ends at an SRAM pin, which is none at the top either.

Mutant survivors
----------------

The bench is locked, so each new survivor is listed with its reason. Both
levels pass the bar: the top 93.3% (control 85%), the partition 93.3%
(control 100%).

* Partition 7: the error gate's reset term stuck at 1 opens it every cycle.
  The registers behind it take their inputs from registers that load only at
  slot cycle 3, so loading every cycle leaves the value of slot cycle 4 in
  every cycle: the mutant changes no output, and the prover did not decide
  it within its minute.
* Partition 9: one address bit of the memory test inverted on the CAM
  result SRAM. The March test of a healthy SRAM passes in any address order;
  as in release 1.1.
* Top 9: a read of counter 7 clears it as a write would. No read of that
  counter in the bench is followed by another read of it without a write
  between.
* Top 13: the clamp on bit 19 of lane B's configuration read data passes.
  That data reaches the response only for an access that is not refused,
  and every access is refused while lane B is isolated; as release 1.1's
  survivor 12.
* Top 93 (control): lane A's refusal left out of ``blocked``. The error of
  an access to lane A during its memory test still comes from the fault term
  at the response; only an access issued in the last cycles of a test would
  differ, and the bench makes none.
* Top 94 (control): bit 23 of counter 5's increment stuck at 0. The bench
  counts far fewer than 2^23 events.
* Top 100 (control): the reset value of lane A's write flag inverted. The
  flag only qualifies a request, and the first request loads it again, so
  its reset value is never used.

Not run here: sign-off of release 1.1's layouts again (run 024 is its
breakdown), and a count of hold buffers at the partition's SRAM inputs in
release 1.1.
