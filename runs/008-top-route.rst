008 Top clock tree and routing
==============================

``oeta_rmx`` was taken from its placement to a routed database and GDS with
the same stages as the partition (targets ``cts-top``, ``route-top`` and
``gds-top``), reading the routed partition's abstract and its slow and fast
timing views (007). The top starts from the placed DEF, not the database,
so that ``u_lane_b`` takes the routed abstract, whose obstructions cover every
layer that the partition's routing uses. The partition's views carry the
latency of its own tree (about 140 to 235 ps from its clock pin at SS, by
their clock tree arcs, as the edge at the pin slows), and the tree builder balances the top's registers against
it: the top drives ``u_lane_b/clk`` at about 109 ps and its own registers at
about 290 ps. Link A's seven SRAMs get their clock from buffers of their own
beside their clock pins, as in the partition.

First routed run
----------------

The first run met timing in the flow (SS setup +63.0 ps, FF hold +13.8 ps),
but the finish step failed its own grid check, with 700,678 supply pins on
no net. A DEF keeps no global connection rules, so the fillers, and any cell added
after the placed DEF was read, had no supply. The top's supply rules now
stand in ``flow/oeta_rmx_supplies.tcl``, which the grid script and the tree
stage both source. The port buffers and SRAM clock buffers of 007 came into
the same rerun.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (SS)
     - TNS
     - hold (FF)
     - hold (SS)
     - overflow
     - router violations
     - area
   * - placed, ideal clocks, no timing repair
     - -60.5 ps
     - -6,401 ps
     - -5.4 ps
     - 
     - 0
     - 
     - 27,827 um2
   * - tree, placement wires
     - +41.7 ps
     - 0
     - +15.0 ps
     - +37.0 ps
     - 
     - 
     - 28,127 um2
   * - routed, extracted
     - +46.3 ps
     - 0
     - +11.3 ps
     - +38.7 ps
     - 0
     - 0
     - 28,152 um2
   * - sign-off, extracted
     - +50.0 ps
     - 0
     - +12.1 ps
     - +37.8 ps
     - 
     - 
     - 

The area is that of the top's cells and macros, the partition counted at its
outline; the flow reports 68% of the core. The routed top holds 43,195 cells
without taps and fillers, 4.0% of them SLVT. Global routing left no overflow
(M4 the busiest at 23%) and detailed routing ended with no violation.

The sign-off row is ``signoff run --only slack,electrical,clocks`` on a copy
of the configuration that names the routed DEF and GDS and the routed
partition's views. All three checks passed in the three modes at all three
corners: 257 ps of clock latency and 17.9 ps of skew at SS, 8.7 ps of port
skew and 32.9 ps of clock slew. That run times the partition by its Liberty
views as given, not flat, so paths inside the partition and the skew between
the levels' registers are not in it.

The worst setup path at SS is the carry of a 32-bit counter
(``u_regs.counter[9][0]`` to ``u_regs.counter[9][31]``, +46.3 ps), then
link A's PCR extraction (``u_lane_a.u_ingest.header_base[0]`` to
``info_pcr_value[22]``, +49.1 ps). The deadline compare of link A's lane,
which led at placement (run 004), met after repair with the tree in place.
The worst hold path at FF runs from ``u_lane_a.grant_entry`` to
``u_lane_a.u_clock_model.partial[10]`` (+11.3 ps).

Both routed netlists were also timed flat in one scratch session of the
layout tool, with each level's own SPEF from the finish step (the
partition's read under ``u_lane_b``), at SS and FF. That gave +46.3 ps of
setup and +11.3 ps of hold over the whole design, and paths that cross the
partition's edge had at least +309.9 ps of setup and +44.0 ps of hold. This
is no sign-off figure: the sign-off's own extraction was not used, and the
project's flat timing script was not run.

Figures that touch an SRAM rest on its typical-only view and are estimates.
No other sign-off check was run on the routed top.
