028 Release 1.3's layouts: spare cells, spare crossings and revision cells
==========================================================================

Both levels were synthesized and laid out again from the RTL of commit
a3ed872, which adds the revision cells, the spare crossings of
``rmx_lane_b`` and the spare gates' enable buffers, with the spares of the
specification's section "Release 1.3: spare cells and a metal-programmable
revision" inserted after global placement. The record runs from the first
layouts with spares to the layouts of commit 096341a, on which both levels
signed off with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``):
``SIGNOFF PASS rmx_lane_b: 28 passed`` and ``SIGNOFF PASS oeta_rmx: 30
passed``, the partition's run, the frozen check against release 1.0's routed
top and the goals included. Every figure below is from those runs unless its row names
another; release 1.2's figures are those of run 026.

Spares as built
---------------

.. list-table:: Spares by level, from ``make check-spares`` on the final layouts
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um2)
     - largest distance of a cell to a group
     - groups within 30 um of each unit
   * - ``oeta_rmx``
     - 52 on ``clk``, 1 on ``pclk``
     - 1,113
     - 146.0
     - 28.0 um (``hold11919`` to ``spare_top_6``)
     - register block 7, lane A's configuration window 6, memory test 5,
       scheduler 4, output stage 4; the ``pclk`` group by the APB unit
   * - ``rmx_lane_b``
     - 28
     - 588
     - 77.2
     - 29.4 um (``output2067`` to ``spare_lane_b_11``)
     - lane B's configuration window 5, memory test 5

Each group holds 2 each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AOI21x1``, ``OAI21x1`` and ``SDFHx1``, and one each of ``NAND3x1``,
``NOR3x1``, ``XOR2x2``, ``AO22x1``, ``HB1xp67``, ``ICGx1`` and ``TIELOx1``,
all RVT. The top's groups come from 30 lattice points, 12 fill groups and
10 for the denser areas; the partition's from 12, 14 and 2. The spare flops
lengthen the chains to 894 or 895 (``clk``, top), 138 (``pclk``) and 650 or
651 (domain B).

The crossings and revision cells: ``spare_out[3:0]`` of the partition tied
low inside it and clamped at the top by ``u_clamp_spare`` with open outputs,
``spare_in[3:0]`` tied low at the top and open inside (the check's crossing
lines pass at both levels; unclamped nets 0 of 233). Eight revision pairs
stand fixed side by side beside the register block, each bit driven by the
cell that gives 0x01 and reaching the read data register
``u_regs.read_data``. Each spare gate's enable traces back to its domain's
reset: at the top to ``u_reset_sync.reset`` (``clk``) and
``u_apb.u_reset_sync_apb.reset`` (``pclk``) through one inversion, in the
partition to the port ``rst``.

The check fails as it should on three layouts made from the routed top
(``make check-spares-cases``): with the six groups around the scheduler
removed (``unit scheduler: 0 groups within 30 um``), with a spare NAND2
driving a spare inverter (``unloaded outputs``), and with bit 3's pair
removed and its load tied (``revision cells: bit 3: no high cell``).

On the way to those layouts
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - what it showed
     - kept
   * - spares on a staggered grid 40 um by 30 um, filled to 26 um from every
       cell
     - 55 groups at the top, 29 in the partition on release 1.2's
       placement: over the area that the goals allow
     - no
   * - a diamond lattice, rows 26 um apart and points 52 um apart, filled
       from the median of the cells out of reach
     - 48 and 25 groups
     - yes
   * - cells that global placement left over a macro counted where they were
     - 14 fill groups chasing 133 cells that legalization moves out
     - no: they count from beside the macro
   * - the top's tree stage read from the placed DEF, which keeps no
       dont_touch
     - repair split every spare's tie net into 1,180 tie cells
     - no: the stage holds spares and revision cells again
   * - enable buffers unloaded at global placement
     - timing-driven placement removed them
     - no: dont_touch from placement on
   * - chains stitched by gate (see below)
     - the top's hold buffers from 2,654 to 918 on the same spares
     - yes
   * - the partition's SRAM gates two levels above their leaf, as at the top
     - 381 to 261 hold buffers at the tree, setup there 39.3 to 46.9 ps
     - yes
   * - the top's cells on paths with more than 35 ps sized down after repair
     - 42 um2 less at global route for 4 ps of worst slack
     - yes
   * - fill to 26 um from every cell
     - the final layouts failed the check: repair buffers at the core's
       edges ended 32.0 um (top) and 32.3 um (partition, 41 cells) from a
       group
     - no
   * - fill to 27 um from every cell and 29 um from every free place within
       6 um of a cell
     - 53 and 28 groups; largest distance 28.0 and 29.4 um
     - yes

The metal-only trial found the clamp's open outputs carry a named net with
no load in the base netlist, which the trial script and the check both take
as open. It found nothing that changed the base.

Hold buffers by cause
---------------------

``make hold-causes`` times each level's routed database at FF with its
extracted parasitics and classes every hold buffer by the worst hold path
through it. It fails on a database without hold buffers (seen on the top's
placed database) and on a buffer with no hold path through it (seen on the
partition with hold paths cut by a false path).

.. list-table:: Hold buffers after routing
   :header-rows: 1

   * - cause
     - top, 1.2
     - top, 1.3
     - partition, 1.2
     - partition, 1.3
   * - scan hop, flop to next flop
     - 1,489
     - 437
     - 1,056
     - 378
   * - scan input port to first flop
     - 0
     - 3
     - 3
     - 4
   * - input port to a free register
     - 449
     - 697
     - 114
     - 133
   * - register to register
     - 153
     - 201
     - 32
     - 52
   * - into an SRAM behind its gate
     - 3
     - 0
     - 160
     - 0
   * - out of the partition
     - 0
     - 111
     - n/a
     - n/a
   * - all
     - 2,094
     - 1,449
     - 1,365
     - 567

In release 1.2 the gated leaves were not late: at the top's tree the gated
registers arrived 2 ps before the free ones on average, and three tree
changes tried on release 1.2's top (a 10 ps skew bound, a tree without
timing, larger register gates) each added hold buffers. A scan hop has about
35 ps from clock to QN, so any clock split of more than about 5 ps between
its flops needs a buffer, and release 1.2's chains hopped between gates'
branches. Stitched by gate, each gate's flops in one run of the chain, the
scan hops fell by 71% at the top and 64% in the partition, for 17% more scan
wire and no more routing overflow (judged on release 1.2's RTL at the tree
and after routing). The partition's SRAM write data lost its buffers with
the SRAM gates one level higher. The input ports' buffers rose at the top,
where the pin registers of link A and the output link arrive about 39 ps
after the registers' mean, which the ports' hold budgets count from; and
111 buffers sit on paths out of the partition, whose clock in its timing
view arrives ahead of the top's capture registers. Neither is a gated leaf
or an SRAM clock, and the tree was left as built.

Against release 1.2
-------------------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - top, 1.2
     - top, 1.3
     - partition, 1.2
     - partition, 1.3
   * - power at TT, workload (mW; top with the partition)
     - 39.64
     - 39.73
     - 18.64
     - 18.76
   * - cell area (um2)
     - 6,085.9
     - 6,212.0
     - 4,016.2
     - 4,069.3
   * - cell-area goal (um2)
     - 6,266.25
     - 6,233.32
     - 4,077.12
     - 4,093.61
   * - setup at SS, worst mode (ps)
     - +85.7
     - +53.6
     - +56.3
     - +61.9
   * - hold at FF, worst mode (ps)
     - +10.9
     - +12.5
     - +8.7
     - +8.1
   * - cells, sign-off's count (buffers and ties aside)
     - 27,842
     - 27,855
     - 21,169
     - 21,138
   * - IR drop (%)
     - 0.84 VDD, 0.48 VDD_B, 0.63 VSS
     - 0.87, 0.49, 0.63
     - 0.21 VDD_B, 0.21 VSS
     - 0.15, 0.15
   * - mutants (%)
     - 93.3 (control 85)
     - 96.7 (control 85)
     - 93.3 (control 100)
     - 93.3 (control 100)

Flat timing of both levels: +42.0 ps setup at SS and +11.7 ps hold at FF in
every mode (1.2: +44.7 and +9.6). SLVT share 3.8% of 66,621 routed cells
(1.2: 6.3%); utilization at the frozen outline 54.1% (1.2: 53.7%).

.. list-table:: Routed cells by kind, sum of LEF areas (um2), named as repair names them
   :header-rows: 1

   * - kind
     - top, 1.2
     - top, 1.3
     - partition, 1.2
     - partition, 1.3
   * - logic and pin registers
     - 4,915.8
     - 4,941.7
     - 3,661.2
     - 3,668.7
   * - timing repair buffers
     - 775.1
     - 770.6
     - 116.3
     - 112.4
   * - slew and load buffers
     - 79.0
     - 81.3
     - 1.9
     - 3.2
   * - hold buffers
     - 132.1
     - 95.8
     - 82.6
     - 35.5
   * - clock tree and gate copies
     - 152.7
     - 146.4
     - 120.1
     - 138.9
   * - port buffers
     - 31.2
     - 30.3
     - 34.1
     - 33.4
   * - spares
     - 0
     - 146.0
     - 0
     - 77.2
   * - all
     - 6,085.9
     - 6,212.0
     - 4,016.2
     - 4,069.3

The top's cells were sized down on paths with more than 35 ps of slack,
which is where its setup margin went (+85.7 to +53.6 ps, still 33 ps over
the goal) and why its repair buffers did not grow with the spares.

.. list-table:: Power by sign-off's groups at TT on the workload run (mW)
   :header-rows: 1

   * - group
     - top's own, 1.2
     - top's own, 1.3
     - partition, 1.2
     - partition, 1.3
   * - internal
     - 5.59
     - 5.48
     - 3.89
     - 3.95
   * - switching
     - 2.07
     - 2.16
     - 1.43
     - 1.49
   * - leakage
     - 0.94
     - 0.93
     - 0.93
     - 0.93
   * - clock
     - 2.28
     - 2.25
     - 1.39
     - 1.54
   * - sequential
     - 3.37
     - 3.37
     - 1.98
     - 1.99
   * - combinational
     - 1.06
     - 1.05
     - 0.69
     - 0.67
   * - SRAM views (the limits' 12.40 mW apart)
     - 1.89
     - 1.89
     - 2.18
     - 2.17
   * - total (the top's own, without the partition)
     - 21.00
     - 20.96
     - 18.64
     - 18.76

``make power-units`` counts the spares among the cells that no unit claims:
1,164 cells and 0.031 mW at the top, 651 cells and 0.028 mW in the
partition. Their clock gates are with the other gates (0.096 and 0.088 mW
for all gates of each level). The partition's clock group rose by 0.15 mW
with its 28 spare gates and the longer tree over them; the top's tree,
with its cells sized down, drew a little less.

Metal-only trial
----------------

``make metal-trial`` copies the routed top, moves the revision bits' loads
so that ID reads 0x524D5802, and wires bit 0 of ``u_clamp_spare`` into input
A of the nearest spare NAND2 (``spare_top_12_nand2_1``, 18.3 um away), then
reroutes the six nets it touched in one incremental session. The layout
stage took 15 s, 4 s of it in routing. Sign-off then ran on the copy
(``signoff/oeta_rmx_metal_trial.toml``, ``--only frozen,routing,drc``):

::

   PASS  frozen       5 of 5 items passed, 338 s
   PASS  routing      6 of 6 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1223 s

The frozen check kept base layers, ports, pins, pin order and outline
against the routed top. Those lines are from the first trial, on the top
with 48 groups; the trial on the final layouts (53 groups) moved the same
pins, wired ``spare_top_12_nand2_0`` 18.7 um from the clamp, rerouted six
nets in 3 s in a layout stage of about 15 s, and sign-off passed it again:

::

   PASS  frozen       5 of 5 items passed, 246 s
   PASS  routing      6 of 6 items passed, 908 s
   PASS  drc          3 of 3 items passed, 1534 s

Its layout is not released.

Checks
------

``make signoff SIGNOFF_FLAGS=--record`` ran ``make -k checks
check-mbist-cases`` after both sign-off runs, and every check passed:
unclamped nets 0 of 233 (the 4 spare outputs included); Vt mix (SLVT 3.8%);
utilization 54.1%; latency 8 cycles; throughput 106.6 Gb/s; four-state
outputs after reset on the RTL, synthesized and routed netlists; the
power-cycle netlist simulation on the routed netlists with the spare flops
in (link A bit for bit, 28 of 7,302 always-on flops unknown at release and
all known 24 cycles later, 41,113 cycles); flat timing; scan shift through
all 17 chains with the spare flops in, the ``pclk`` chain included; the
memory test with 14 planted faults on the RTL and routed netlists; the
configuration read back after each lane's memory test; the lockstep of
every gated register against the ungated RTL; skew; power by unit; and the
spare check at both levels. Both levels' placed netlists are proved equal
to their RTL with the spares in (the project's equivalence jobs, with
``scan_en`` held at 0 and registers free), and sign-off's equiv and rtl
checks passed at both levels.

Mutants: 96.7% at the top (control draw 85%) and 93.3% in the partition
(control 100%). Every survivor is one of release 1.2's, whose reasons run 026
gives: at the top 10 (1.2's 9, a read that clears counter 7), 93, 94 and
100; in the partition 7 and 9. None lies in the revision cells, the spare
crossings or the enable buffers. Coverage 99.8% of lines and 99.8% of
branches at the top, 99.8% and 99.7% in the partition.

Skew of both levels' registers together at SS (``make check-skew-top``) is
69.4 ps, 371.6 to 441.0 ps (release 1.2: 47.7 ps, 312.4 to 360.1 ps): the
top's registers arrive about 32 ps after the partition's, which the 111
hold buffers out of the partition pay for. At FF it is 51.8 ps over both
levels, 31.2 ps within the partition and 33.4 ps within the top. The SRAMs are clocked 19 to 62 ps
ahead of the registers' mean at the top and 44 to 74 ps in the partition.

Not run or open
---------------

* The trial wired a spare gate and the revision byte, not a spare flop, so
  no fix with a spare flop has been simulated; the recipe (load enable into
  the gate's enable, D gated by the reset) rests on reasoning.
* No replay of release 1.1's change on the spares was made; its fit rests on
  the count of groups along each lane.
* The spare check reads connections from the netlist alone, not the DEF's
  nets, and does not see dont_touch or each cell's supply.
* The spare check's committed bad inputs are the three above. A wrong scan
  enable, a shared tie on ``spare_in``, a loaded clamp output, an enable
  driven from ``rst_n``, a revision pair 1 um apart and an expected byte of
  0x02 each failed it when tried by hand, but are not committed cases; a
  spare input on a foreign net, a group missing a cell, a spare flop in
  another clock's chain and a missing DEF were not tried.
* ``make hold-causes`` was seen to fail on the placed top (no hold buffers)
  and on a partition with its hold paths cut; neither is a committed case.
