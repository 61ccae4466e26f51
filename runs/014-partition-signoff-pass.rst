014 The partition signed off
============================

Run 013 was the first whole sign-off of the partition's new layout (grid of
run 011, bench of commit 3d1270d), with ``--record``. Every check passed but
``record``, which failed on its own pending row: the run had just written the
partition's figures into ``runs/signoff.csv``. With the row removed (commit
1c34e2c), the same layout and RTL ran again:

::

   SIGNOFF PASS rmx_lane_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=22211 die_area_um2=15077 core_area_um2=14804 cell_area_um2=4071.2
            wire_length_um=2.2547e+05 power_mw=35.898 period_ns=1.176
            setup_slack_ns=0.036516 hold_slack_ns=0.011709 timed_endpoints=22494
   PASS  coverage  lines 99.8%, branches 99.7%
   PASS  mutants   27 of 30 (90%), control 20 of 20; survivors 6, 7 and 9
   PASS  ir        0.30% VDD_B, fed over its 16 pin shapes on M7
   PASS  drc       the deck ran on 36 of the die's 170 windows

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 014
   * - verdict
     - FAIL (ir, mutants, unread inputs, record)
     - PASS
   * - setup at SS / hold at FF
     - +50.8 / +6.5 ps
     - +36.5 / +11.7 ps
   * - drop VDD_B / VSS
     - 1.50% / 1.44%
     - 0.30% / 0.24%
   * - mutants
     - 83.3%
     - 90.0%
   * - power
     - 35.9 mW
     - 35.9 mW

The three surviving mutants change nothing that the ports can show from the
specification alone:

* 6, the clock model's negative-error flag inverted: the flop's own hold path
  carries the inversion too, so it flips every cycle after its load and is
  right again six cycles later, when the drift is written. Only an irregular
  slot cycle at the partition's boundary would show it, and the top's slot
  counter never gives one.
* 7, the test enable of one CAM entry's clock gate stuck at 0: it acts only in
  test mode, and the specification does not say what a gated register holds
  after test-mode cycles with scan disabled.
* 9, bit 1 of the memory test's address inverted on the CAM's result SRAM:
  it only reorders the March test's addresses, and with a fault-free memory
  model the test passes the same.

Each stays listed in the README as a known survivor. The exceptions check
notes the scan ports' multicycle paths as in need of the project's proof: the
partition's equivalence job proves the stitched netlist equal to its RTL,
which reads no scan input, with ``scan_en`` held at 0.
