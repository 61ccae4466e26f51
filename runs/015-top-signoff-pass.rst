015 The top signed off
======================

``signoff run signoff/oeta_rmx.toml --record`` ran every check on the top of
commit cb026b6 (the layout of run 012, rebuilt byte for byte after a comment
change in the constraints), with the partition of run 014 as a hardened
block:

::

   SIGNOFF PASS oeta_rmx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=29709 die_area_um2=44748 core_area_um2=44265 cell_area_um2=6276.3
            wire_length_um=3.2804e+05 power_mw=75.629 period_ns=1.176
            setup_slack_ns=0.050133 hold_slack_ns=0.007651 timed_endpoints=46409
            throughput_gbps=106.58
   PASS  levels    rmx_lane_b passed a whole run of its own on this GDS and RTL; 51,900 cells in all levels
   PASS  ir        VDD 1.43%, fed at the 8 points of power.sources of its 4 bumps
   PASS  mutants   96.7% of the draw, 90% of the control draw; survivors 12, 91 and 96
   PASS  coverage  lines 99.8%, branches 99.8%
   PASS  clocks    skew 15.2 ps at 261.6 ps of latency (SS), port skew 5.8 ps
   PASS  drc       0 violations; the deck ran on 90 of the die's 450 windows

``record`` wrote the top's 18 figures into ``runs/signoff.csv``, where later
runs are compared with them.

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +50.1
     - +464.3
     - +34.2
     - +16.9
     - +7.7
   * - func_b_off
     - +50.1
     - +464.3
     - +34.2
     - +16.9
     - +7.7
   * - shift
     - +951.6
     - +1069.9
     - +34.2
     - +16.9
     - +7.7

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 015
   * - verdict
     - FAIL (grid, ir, levels, record, structure, crossings)
     - PASS
   * - setup / hold
     - +51.8 / +12.7 ps
     - +50.1 / +7.7 ps
   * - drop VDD / VDD_B / VSS
     - not measured
     - 1.43% / 0.93% / 1.21%
   * - power, the partition's 35.9 mW included
     - 39.7 mW without the partition
     - 75.6 mW

The survivors are those of run 010's draw after the bench's later runs: the
clamp on lane B's configuration read data (12) and two register-window
controls (91, 96). None of the three changed what the ports show in any of
the bench's runs; they stay listed as known survivors.
The exceptions check notes the scan inputs'
multicycle paths in the two functional modes as in need of the project's
proof; the top's equivalence job proves the stitched netlist equal to its
RTL, which reads no scan input, with ``scan_en`` held at 0 (commit 44b454f).
