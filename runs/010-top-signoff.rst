010 First whole sign-off of the top
===================================

``signoff run signoff/oeta_rmx.toml`` ran every check on the routed top of
commit 9e441e9, whose flow holds the partition's nets to their clamps from
before global placement. It ended SIGNOFF FAIL: 24 checks passed and six
failed.

::

   FAIL  structure    fail unread_input: 13 unread inputs not listed: paddr[0],
                      paddr[1], time_count[31], time_count[32], ...
   FAIL  grid         fail fed/VDD: has no block pin and no power.sources (VDD_B, VSS alike)
   FAIL  crossings    fail unlisted/func: 90 crossings with no [[crossing]] entry
   ERROR ir           error drop/VDD: VDD has no block pin and no power.sources
   FAIL  levels       fail rmx_lane_b: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for oeta_rmx
   PASS  mutants      survivors 12, 21, 91 and 96 (clamp of lane B's read data,
                      the CAM's wait register, two register-window controls)
   figures: synth_cells=29431 cell_area_um2=6274.8 power_mw=39.66
            setup_slack_ns=0.0518 hold_slack_ns=0.012712 throughput_gbps=106.58

Timing in all three modes at SS, TT and FF, with the partition by its routed
views, is +51.8 ps setup and +12.7 ps hold. Clock skew is 15.6 ps at 276 ps
of latency, port skew 8.8 ps. Equivalence with the synthesized netlist and
with the RTL, gate-level simulation, coverage, routing, DRC (87 of 435
windows) and LVS passed. Sign-off's utilization, which counts the partition
at its whole outline, is 68.6%; counted flat, cells and SRAMs of both levels
fill 58.1% of the core.

* The unread inputs are the byte-address bits of APB and the bits of the time
  count above the base's low 22, which the tick count modulo 2^24 does not
  use. Both are now listed under ``[[allow]]`` with their reasons.
* The crossings are those of the APB bridge: the request and acknowledge
  synchronizers, the two resets and their synchronizers, and the held request
  and response words, now listed with their schemes. ``--only
  structure,crossings`` passes with them.
* The grid and the drop need the bump map (next work on the grid), and the
  levels check needs a passing whole run of the partition.
* The unclamped-net count on this routed netlist is 0 of 229, against 166
  before the nets were held (``make check-unclamped``).

The grid, drop, levels and record items stand in ``signoff/pending``.
