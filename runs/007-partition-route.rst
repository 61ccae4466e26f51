007 Partition clock tree and routing
====================================

``rmx_lane_b`` was taken from its placement to a routed database, GDS and
timing views by the new stages ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/finish.tcl`` (targets ``cts-lane_b``, ``route-lane_b``, ``gds-lane_b``
and ``routed-views-lane_b``). Each stage loads the slow and the fast corner in
one session, so setup repair sees SS and hold repair sees FF.

The clock tree is built of LVT ``BUFx12f`` and ``BUFx16f`` with clock wires
estimated on M5, a skew limit of 25 ps and a slew aim of 55 ps. The seven
SRAM clock pins are taken off the clock net before the tree and joined to it
afterwards, so that the tree builder does not give them a macro tree of
their own. After the tree the SDC is read again with ``::clock_tree_built``
set, so the port budgets count from the tree's mean arrival. Setup is
repaired with a 10 ps margin and hold with 15 ps after the tree, then with
5 and 10 ps on global routes. A further repair on extracted wires after
detailed routing changed nothing and was left out; the layout came out
the same without it.

First routed run
----------------

The first run met timing in the flow and routed with no violation, but the
sign-off's ``clocks`` and ``electrical`` checks on it failed:

::

   fail port_buffers: 202 ports meet logic with no buffer or pad between:
        arrival_ref[0], arrival_ref[10], arrival_ref[11], ...
   fail slew/func/TT: 62.166 ps (at most 60),
        u_lane_b.u_cam.result_pid[12]$_SDFFE_PP0P_/CLK; 39 of 5138 pins over

Each SRAM clock pin had been added to the nearest leaf net of the tree, which
already drove 64 registers, and the pin and its wire slowed that leaf's edge
past the limit. Each SRAM now gets a buffer of its own beside its clock pin,
driven from the net above that leaf, so it is clocked with the leaf's
registers without loading them. The ports had no buffers because no stage
put them in. The tree stage now buffers every port, and buffers
``test_mode`` and ``scan_en``, which the functional SDC holds constant and the
tool leaves out, by hand. The chain buffers at the scan ports are kept from
repair, which had turned two of them into inverters.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (SS)
     - TNS
     - hold (FF)
     - hold (SS)
     - overflow
     - router violations
     - cell area
   * - first
     - tree, placement wires
     - +40.3 ps
     - 0
     - +15.0 ps
     - +36.1 ps
     - 
     - 
     - 10,877 um2
   * - first
     - routed, extracted
     - +48.0 ps
     - 0
     - +13.4 ps
     - +35.1 ps
     - 0
     - 0
     - 10,915 um2
   * - first
     - sign-off, extracted
     - +55.5 ps
     - 0
     - +14.7 ps
     - +35.8 ps
     - 
     - 
     - 
   * - second
     - tree, placement wires
     - +46.5 ps
     - 0
     - +15.0 ps
     - +34.2 ps
     - 
     - 
     - 
   * - second
     - routed, extracted
     - +46.3 ps
     - 0
     - +14.5 ps
     - +34.4 ps
     - 0
     - 0
     - 10,913 um2
   * - second
     - sign-off, extracted
     - +52.4 ps
     - 0
     - +14.4 ps
     - +34.8 ps
     - 
     - 
     - 

On the second run the sign-off's ``slack``, ``electrical`` and ``clocks``
checks passed in both modes at all three corners (``signoff run --only
slack,electrical,clocks``, with the routed DEF and GDS in a copy of the
configuration): 184 ps of clock latency and 15.9 ps of skew at SS, 39.8 ps of
clock slew and 7.3 ps of port skew. No other sign-off check was run on it.

Figures of the flow are from the layout tool's own extraction. In the second run the
tree has 143 buffers and four levels, 192.7 to 208.4 ps of latency at SS and
15.7 ps of skew at the registers by the tree builder (53 ps by the timer over
all edges, derates included). The worst setup path at SS runs from
``u_lane_b.u_select.offset[12]`` to ``u_lane_b.u_select.scaled_high[29]``,
the restamp offset's scaling. Global routing left no overflow (M4 and M6 the
busiest, at 29%), and detailed routing ended with no violation. The routed
partition holds 26,243 cells without taps and fillers, of which 5.8% are
SLVT.

All SRAM paths rest on their typical-only views with a 10% derate, so the
figures that touch them are estimates.
