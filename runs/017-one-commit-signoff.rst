017 Both levels signed off from one commit
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
af50b92 with an empty build folder, with every layout stage at 8 threads and
the sign-off command at 10 cores. It rebuilt both levels from the RTL to GDS
and every hand-off view (14.5 minutes), ran the sign-off command on
``rmx_lane_b`` (18.4 minutes) and then on ``oeta_rmx`` (32.7 minutes), and
then ``make checks`` on the same layouts (7.1 minutes): 73 minutes in all.
Both verdicts are SIGNOFF PASS, and every project check passed.

::

   SIGNOFF PASS rmx_lane_b: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS oeta_rmx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  levels    rmx_lane_b ... report.json says PASS
   PASS  goals     die_area_um2 44748 (at least 44000), (at most 45000); throughput_gbps 106.58
   N/A   record    18 figures were written to runs/signoff.csv, not compared

The lock check was not applicable because the checkout stood outside the
project's working folder, where the locked files are not found; the release
run checks it. ``runs/signoff.csv`` holds the figures that this run recorded.

Slack by mode and corner
------------------------

.. list-table:: ``rmx_lane_b`` (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +36.5
     - +289.0
     - +402.4
     - +32.7
     - +20.6
     - +11.7
   * - shift
     - +4728.8
     - +4802.3
     - +4843.9
     - +32.7
     - +20.6
     - +11.7

.. list-table:: ``oeta_rmx`` (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, func_b_off
     - +57.5
     - +375.5
     - +468.0
     - +39.8
     - +24.7
     - +13.2
   * - shift
     - +951.4
     - +1030.0
     - +1069.8
     - +39.8
     - +24.7
     - +13.2

Against runs 014 and 015
------------------------

The partition came out equal to run 014: the same DEF, netlist and timing
views, byte for byte. Its GDS differed from run 014's only in the date fields
of its records, which the stream now leaves out, so later rebuilds give the
same GDS too. The top differs from run 015 by the change of run 016 (its
SRAMs clocked one tree level earlier). A rebuild of commit 7b21c00, before
that change, gave run 015's top DEF and netlist byte for byte, so the flow
repeats at its pinned thread count.

.. list-table:: The top against run 015
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - setup at SS (ps)
     - +50.1
     - +57.5
   * - hold at FF (ps)
     - +7.7
     - +13.2
   * - cells, placed
     - 43,855
     - 43,660
   * - cell area (um2)
     - 6,276.3
     - 6,257.7
   * - power (mW, the partition's 35.9 included)
     - 75.63
     - 75.66
   * - drop VDD, VDD_B, VSS
     - 1.43%, 0.93%, 1.21%
     - 1.42%, 0.93%, 1.22%
   * - clock latency, skew at SS (ps)
     - 261.6, 15.2
     - 261.8, 18.9
   * - global route overflow after the first extra rip-up round, none at the end (run 020)
     - 2 tracks
     - 39 tracks
   * - DRC violations, routing shorts and opens
     - 0
     - 0

The second global route counted 39 tracks of overflow on 39 edges after its
first extra rip-up round, against 2 before, and ended with none, as run 020
found later. Detailed routing ended with no violation, and sign-off's
routing check found no short or open.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - unclamped nets leaving ``rmx_lane_b``
     - 0 of 229
   * - SLVT share
     - 5.7% of 69,630 cells over both levels
   * - utilization, flat
     - 54.3%
   * - decision to first beat
     - 8 cycles for each of 3,102 packets
   * - throughput
     - 12.000 cycles a packet, 106.6 Gb/s
   * - four-state reset check
     - 0 unknown control outputs after reset
   * - power-cycle simulation, isolation test (routed)
     - 29,727 cycles, 26 power-offs, 357 link-B packets after power returned
   * - power-cycle simulation, workload (routed)
     - 41,113 cycles, 1 power-off of 897 cycles; 15 restamps with a positive
       and 15 with a negative drift correction, and 337 link-B packets, all
       equal to the model
   * - scan shift
     - 17 chains; 12,182 positions on ``clk`` and 136 on ``pclk``, each
       with its own 32-shift window
   * - memory test
     - each lane fails on a stuck bit in each SRAM kind and passes without,
       on the RTL and the routed netlists
   * - clock skew (own measure after the tree)
     - pass at both levels

The power-cycle and memory-test runs also passed on the RTL and, for the
power cycle, on the synthesized netlists.

Flat timing from extracted parasitics
-------------------------------------

``make check-flat-timing`` read both routed netlists with the extraction
stage's parasitics: SS with resistance and capacitance 10% over nominal and
FF 10% under, cut resistances included. The port budgets count from the
top's own register nearest the mean clock arrival of the top's 7,048 ``clk``
registers, as the top's sign-off takes them.

.. list-table:: Flat worst slack against each level's sign-off (ps)
   :header-rows: 1

   * - mode, corner
     - flat setup
     - top
     - partition
     - flat hold
     - top
     - partition
   * - func and func_b_off, SS
     - +30.9
     - +57.5
     - +36.5
     - +34.4
     - +39.8
     - +32.7
   * - func and func_b_off, FF
     - +415.9
     - +468.0
     - +402.4
     - +11.6
     - +13.2
     - +11.7
   * - shift, SS
     - +947.4
     - +951.4
     - +4728.8
     - +34.4
     - +39.8
     - +32.7
   * - shift, FF
     - +1069.3
     - +1069.8
     - +4843.9
     - +11.6
     - +13.2
     - +11.7

The worst flat setup path is the partition's own, the clock model's SRAM
read to ``join_deadline[23]``: 5.6 ps below the partition's sign-off. The
slow parasitics account for it: the nominal extraction already carries 7.5%
more capacitance than sign-off's, and the 10% scaling takes about 2 ps more.
The top's worst path (``offset[3]`` to ``scaled_low[35]`` of lane A's
restamp) reads +43.5 flat against +57.5, because it runs over the long wires
of lane A's strip, where the scaled resistance and capacitance weigh most.
The partition's ``rd_out`` delay at SS rests on a typical SRAM view with a
10% derate, so these setup figures are estimates.

The worst flat hold, +11.6 ps at FF, is a scan path inside the partition
(``slot_sample_entry[15]`` to ``head_deadline[122]``), 0.1 ps under its own
sign-off. In the flat check of the layouts of run 015 it was +5.9 ps, at the
top's input ``rxa_tkeep[14]``. Two things took that difference, and neither
lies at the partition's boundary:

* the port budgets then counted from the mean arrival over both levels'
  registers, whose partition registers are clocked about 5 ps earlier than
  the top's, and now count from the top's own;
* the top of run 016 repairs hold from its new tree, and its input ports now
  read +12.7 ps at worst (``rxa_tdata[120]``).

At the boundary the fast view of the partition's clock pin agreed with the
flat arrival within 1 ps, and the worst hold across the boundary is +48.8 ps
(``ev_buffer_full`` to ``events_b[4]``), so the boundary needed no fix.

.. list-table:: Worst paths across the partition's boundary, func (ps)
   :header-rows: 1

   * - check, corner
     - slack
     - path
   * - setup, SS
     - +287.7
     - ``u_sched.grant_b`` to the partition's ``grant_entry``
   * - setup, SS
     - +436.3 to +565.3
     - ``scan_in[9]`` to ``[16]`` into the partition's chains (five cycles,
       see the constraints)
   * - setup, SS
     - +654.8
     - the partition's ``offset_base[13]`` to ``offset_base_b[13]``
   * - hold, FF
     - +48.8 to +55.0
     - the partition's event and ``cfg_rdata`` registers to the top's
       ``events_b`` and ``cfg_rdata_b``

Every path across the boundary goes from register to register, with half a
period of budget on each side, so the boundary has over 280 ps of setup and
48 ps of hold to spare. The full lists are in the check's
``boundary_worst.tsv``.

Worst paths
-----------

``make worst-paths`` reads the twenty worst setup endpoints at SS and hold
endpoints at FF of each level, with the run's own parasitics, in the
functional mode. The first lines:

::

   rmx_lane_b setup SS
   35.8  u_clock_model.u_state.u_macro/rd_out[0]  -> u_queue.join_deadline[23]/D
   52.7  u_queue.head_deadline[120]/QN            -> u_select.pair_key[60]/D
   52.8  slot_sample_entry[0]/QN                  -> u_select.pair_key[10]/D
   55.3  u_select.offset[15]/QN                   -> u_select.scaled_high[34]/D
   57.9  u_select.offset[3]/QN                    -> u_select.scaled_low[33]/D
   oeta_rmx setup SS
   53.0  u_lane_a.u_select.correction[0]/QN       -> u_lane_a.u_select.offset[23]/D
   56.6  u_lane_a.u_select.offset[3]/QN           -> u_lane_a.u_select.scaled_low[35]/D
   62.7  u_lane_a.u_select.stamp_drift[5]/QN      -> u_lane_a.u_select.product_high[22]/D
   63.8  u_lane_a.u_ingest.header_base[1]/QN      -> u_lane_a.u_ingest.info_pcr_value[23]/D
   73.9  u_lane_a.slot_cycle_entry[2]/QN          -> u_lane_a.u_clock_model.partial[11]/D
   rmx_lane_b hold FF
   11.7  u_select.offset[7]/QN                    -> u_select.elapsed_product[19]/SI
   12.3  slot_sample_entry[15]/QN                 -> u_queue.head_deadline[122]/SI
   oeta_rmx hold FF
   13.2  u_lane_a.u_ingest.hold_data[59]/QN       -> u_lane_a.u_ingest.stage_data[59]/SI
   13.5  rxa_tdata[120]                           -> rx_data_a[120]/D

.. list-table:: What limits each group
   :header-rows: 1

   * - group
     - paths among the worst 20 at SS
     - limit
   * - SRAM read
     - partition 2 (clock model state to the join deadline)
     - the macro's read, then the join's compare, in the same cycle
   * - deadline compare
     - partition 4 (head deadlines and slot sample to ``pair_key``)
     - the 24-bit modulo subtract ahead of the lane's pairwise minimum
   * - restamp
     - partition 12, top 15 (``offset``, ``correction`` and ``stamp_drift``
       to the offset, scaled and product registers)
     - the drift multiply and the base-and-extension split of the restamp
   * - clock model
     - partition 1, top 3 (``divisor_triple``, ``partial``)
     - the step arithmetic of the program clock
   * - PCR parse
     - partition 1, top 2 (``header_base`` to ``info_pcr_value``)
     - the base times 300 of the linear PCR
   * - ports
     - none
     - no port path is among the twenty

Every hold endpoint among the worst twenty at FF is a scan input fed straight
from the previous flop of its chain, or an input port (link A's data, the APB's write data), between
+11.7 and +15.6 ps: the flow's hold margin.

For a faster speed grade the next steps would be to split the restamp's
drift multiply over one more register stage, to register the deadline
differences ahead of the lane's minimum, and to read the clock model's state
from its SRAM one cycle earlier. The ports are not the limit: the partition's
outputs meet their budget at SS by 201 ps, and the top's inputs have 468 ps
at FF.

``make worst-paths`` reads one path, lane A's ``correction[0]`` to
``offset[23]``, at +53.0 ps, where sign-off gives +57.5 ps as the worst of
the mode; the difference was not traced. On sign-off's own worst path of
each level the two read within 1 ps.
