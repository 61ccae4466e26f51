034 Release 1.5: layouts of both levels at 1.000 ns
===================================================

Both levels were laid out again on the frozen RTL of commit 2452543, from
the placement of run 033 to routed GDS, with the die, pins and pin order of
release 1.4 and the partition's outline, place and pins unchanged: run
033's table had no class of path that asked for them to move. Eight runs of
the flow led to commit 3d43293; the sign-off figures below come from the
whole sign-off run with ``--record`` on the merge of that commit (d929ff9).

Isolation enable
----------------

The clamps' enable at the top missed by 135.4 ps at placement in run 033,
although its buffer tree was built. The offer clamp's inverter, an INVx1
held together with its clamp, had been placed away from its 25 gates, and
repair strung five slew buffers along its wire (about 330 ps). The clamp
inverters are now placed amid their gates, sized for their fanout and left
free for repair (0308828); the path has +180 ps at placement.

Threshold voltage
-----------------

Synthesis maps to LVT and RVT only. Placement and the tree's repair offer
no SLVT; the setup repairs offer it only while an end misses the margin
after a round with LVT and RVT, and then only to the cells of failing paths.
A first round that offered SLVT to every path put it on 1,427 cells of the
partition that already met timing. After the last global route, threshold
swaps alone mend the ends under the margin: the partition's write data to
bank 0 had fallen from +31.7 to -38.3 ps once the hold buffers were
legalized (3f213d0).

Clock trees
-----------

The tree is built for balance alone, and the clock gates are balanced by
buffer chains on their own nets or up their branches (bd97334). The
partition's clock pin is delayed by buffers until its registers' mean
latency, which the partition's tree stage writes, meets the top's mean. The
top's pin registers hang on their own buffers ahead of the registers' mean,
at most 32 ps (3d43293). While the tree was built for timing, the top's
latency moved by up to 19 ps from one partition build to the next; built
for balance it held at about 358 ps.

Hold buffers on the input ports
-------------------------------

The input ports' hold budget counts from the registers' mean arrival with a
minimum input delay of 0, so a pin register clocked after the mean, or not
far enough before it at FF, needs a delay cell on its input. Four attempts
were made at the top, each judged after routing by the hold-cause report
(``make hold-causes``) and the skew check over both levels.

.. list-table:: The top's hold buffers and the clock trees (routed, flow's extraction)
   :header-rows: 1

   * - attempt
     - input-port hold buffers
     - all hold buffers
     - skew over both levels at SS (ps)
     - partition mean against the top's (ps)
   * - release 1.4 (run 028)
     - 697
     - 1,449
     - 69.7
     -
   * - pin registers on their own buffers 25 ps ahead of the mean, tree
       built for timing (b91ff9e)
     - 201
     - 632
     - 58.0
     - +2.3
   * - tree built for balance, pin registers 35 ps ahead (bd97334)
     - 394
     - 939
     - 52.9
     - -0.9
   * - pin registers at most 32 ps ahead (3d43293)
     - 412
     - 943
     - 43.7
     - -1.0
   * - hold repaired once, at global route, padding only the ends under a
       12 ps margin (8dadca0); pin registers on branches of their own, led
       at FF and bounded by the skew at SS (e5611c9)
     - 204
     - 460
     - 46.1
     - +1.9

The same branches without the bound at SS gave 5 input-port hold buffers,
at 79.6 ps of skew, so they were not kept. The cause is in the paths. The
input delay's reference and the pin register share the tree from the root,
but no reconvergence credit is given on these paths (``clock reconvergence
pessimism 0.0`` on every one of them), so the early and late derates cost
about 21 ps at FF. Each picosecond of lead at FF then costs 3 to 4 ps at
SS, where the skew is judged. Without any delay cell, link B's 144 paths
miss by 8.3 ps on average at FF and the time count's 31 by 15.3 ps, while
link A's pass with +26.9 ps, because their data wires are about 12 ps
longer. The repair's overshoot was a separate fault: in one global-route
repair, hold met its margin at 463 buffers and the repair went on to 857;
padding only the failing ends gives one cell a path.

.. list-table:: Hold buffers after routing by cause (``make hold-causes``, FF, extracted)
   :header-rows: 1

   * - cause
     - top, 1.4
     - top, 1.5
     - partition, 1.4
     - partition, 1.5
   * - scan hop, flop to next flop
     - 437
     - 183
     - 378
     - 306
   * - scan input port to first flop
     - 3
     - 1
     - 4
     - 5
   * - input port to a free register
     - 697
     - 204
     - 133
     - 152
   * - register to register
     - 201
     - 19
     - 52
     - 25
   * - into an SRAM behind its gate
     - 0
     - 53
     - 0
     - 0
   * - out of the partition
     - 111
     - 0
     - n/a
     - n/a
   * - all
     - 1,449
     - 460
     - 567
     - 488

Release 1.4's columns are release 1.3's layouts (run 028). The top's 53
buffers into SRAMs sit on write data to SRAMs whose clock passes through
their gates, which the balanced tree leaves 19 to 52 ps ahead of the
registers' mean at SS.

The target of 70 is therefore not met (204 at best within the skew bound),
and it stands in ``signoff/pending``. The next attempt is in placement:
link B's pin registers moved away from their ports, so that their data
wires match link A's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
e5611c9 with an empty build folder: both levels from synthesis to GDS,
the hand-off views, release 1.0's routed top for the frozen check, the
sign-off command on both configurations, then ``make -k checks
check-mbist-cases``.

::

   SIGNOFF PASS rmx_lane_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oeta_rmx: 30 passed; not applicable: antenna, rebuilt, faults, record
   rmx_lane_b: setup_slack_ns=0.09885 hold_slack_ns=0.006828 cell_area_um2=4070.8 power_mw=19.357
   oeta_rmx:   setup_slack_ns=0.050558 hold_slack_ns=0.008711 cell_area_um2=6120.4 power_mw=41.472
               throughput_gbps=125.33

The record check is not applicable in a run that records; the figures
went into ``runs/signoff.csv``. The equivalence check notes that 45 of
21,862 compare points at the top and 42 of 15,475 in the partition rest on
20,000 random cycles rather than a proof (the descriptor SRAM's enable and
the lane select's drift products).

.. list-table:: Slack of ``rmx_lane_b`` by mode and corner (ps), release 1.4 at 1.176 ns and 1.5 at 1.000 ns
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.4
     - setup, 1.5
     - hold, 1.4
     - hold, 1.5
   * - func
     - SS
     - +61.9
     - +98.8
     - +32.2
     - +39.7
   * - func
     - TT
     - +288.9
     - +222.7
     - +19.6
     - +20.6
   * - func
     - FF
     - +360.7
     - +274.3
     - +8.1
     - +6.8
   * - shift
     - SS
     - +4692.9
     - +4704.5
     - +32.2
     - +39.7
   * - shift
     - TT
     - +4775.6
     - +4783.7
     - +19.6
     - +20.6
   * - shift
     - FF
     - +4820.9
     - +4823.9
     - +8.1
     - +6.8

.. list-table:: Slack of ``oeta_rmx`` by mode and corner (ps), release 1.4 at 1.176 ns and 1.5 at 1.000 ns
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.4
     - setup, 1.5
     - hold, 1.4
     - hold, 1.5
   * - func
     - SS
     - +53.6
     - +50.6
     - +37.0
     - +30.7
   * - func
     - TT
     - +364.8
     - +224.6
     - +22.5
     - +19.1
   * - func
     - FF
     - +434.0
     - +278.3
     - +12.5
     - +8.7
   * - func_b_off
     - SS
     - +53.6
     - +50.6
     - +37.0
     - +30.7
   * - func_b_off
     - TT
     - +364.8
     - +224.6
     - +22.5
     - +19.1
   * - func_b_off
     - FF
     - +434.0
     - +278.3
     - +12.5
     - +8.7
   * - shift
     - SS
     - +947.0
     - +768.5
     - +37.0
     - +30.7
   * - shift
     - TT
     - +1026.8
     - +840.4
     - +22.5
     - +19.1
   * - shift
     - FF
     - +1068.1
     - +882.7
     - +12.5
     - +8.7

.. list-table:: Power by sign-off's groups at TT on the workload run (mW), and other figures
   :header-rows: 1

   * - figure
     - slice, 1.4
     - slice, 1.5
     - partition, 1.4
     - partition, 1.5
   * - internal (standard cells)
     - 5.476
     - 6.267
     - 3.946
     - 4.264
   * - switching
     - 2.162
     - 2.532
     - 1.491
     - 1.773
   * - leakage
     - 0.925
     - 0.916
     - 0.927
     - 0.920
   * - clock
     - 2.248
     - 3.084
     - 1.540
     - 2.051
   * - sequential
     - 3.373
     - 3.521
     - 1.986
     - 1.912
   * - combinational
     - 1.049
     - 1.149
     - 0.670
     - 0.709
   * - total
     - 39.727
     - 41.472
     - 18.765
     - 19.357
   * - cell area (um2)
     - 6212.03
     - 6120.41
     - 4069.26
     - 4070.79
   * - wire length (um)
     - 325405
     - 336207
     - 245473
     - 270248
   * - static IR drop, worst rail (%)
     - 0.87
     - 0.90
     - 0.15
     - 0.24
   * - hold buffers (input ports)
     - 1,449 (697)
     - 460 (204)
     - 567
     - 488 (152)
   * - Vt mix, LVT / RVT / SLVT (%)
     - 
     - 8.2 / 91.8 / 0.0
     - 
     - 12.7 / 85.2 / 2.2
   * - utilization, sign-off's figure (%)
     - 
     - 63.4
     - 
     - 73.5

The slice's groups are the top's own cells; the totals include the SRAMs
and, for the slice, the partition. Release 1.4's columns are run 030's at
1.176 ns; its Vt mix was 3.8% SLVT over both levels. Power rose by 1.75 mW
(4.4%) for 17.6% more packets a second, most of it in the clock (+1.35 mW
over both levels), where the balanced tree and the partition's delayed pin
add buffers. Leakage fell slightly, since SLVT went from 3.8% to 0.8%.

Project checks
--------------

``make -k checks check-mbist-cases`` gave 504 PASS lines and no FAIL
line after the sign-off runs:

* unclamped nets 0 of 233; Vt mix LVT 9.9%, RVT 89.3%, SLVT 0.8% of 66,604
  cells (limit 32%); utilization 53.9% flat (target 54%);
* latency 8 cycles for each of 3,102 packets; 12.000 cycles a packet and
  125.3 Gb/s; the lane select's unit bench;
* four-state reset, and the power-cycle simulation on the RTL, the
  synthesized and the routed netlists (41,113 cycles at most, link A bit
  for bit, no always-on flop unknown);
* the locked testbench's 12 runs on the routed netlists of both levels;
* flat timing of both levels from extracted parasitics: +33.8 ps setup at
  SS and +8.6 ps hold at FF in every mode;
* skew over both levels' registers 46.1 ps at SS (the top's registers 333.8
  to 379.9 ps, the partition's mean 357.7 ps against the top's 359.6 ps)
  and 34.7 ps at FF;
* scan shift through every chain, the memory test with a fault planted in
  each of the 14 SRAMs and the configuration read back after each lane's
  test, on the RTL and the routed netlists;
* the lockstep comparison of 254 gated registers with the ungated RTL in
  all 12 runs, 0 differences;
* the 24 faults planted in release 1.4's logic, each caught; the spares of
  both levels (every standard cell within 30 um of a group of its domain,
  revision cells reading 0x02).

``make hold-causes`` counted 460 hold buffers at the top (204 on input
ports) and 488 in the partition (152 on input ports), each in a cause.
``make metal-trial`` on the routed top moved the revision byte from 0x02 to
0x03 in metal and passed sign-off's frozen, routing and DRC checks, with the
trial's revision cells reading 0x03.

Not run or not checked: sign-off's DRC on the windows that its sample
left out; the scan and memory-test simulations with delays; the failing
endpoint table after the layout changes (placement's table of run 033
stands).
