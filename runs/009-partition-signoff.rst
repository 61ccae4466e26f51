009 First whole sign-off of the partition
=========================================

``signoff run signoff/rmx_lane_b.toml`` ran every check on the routed
partition of run 007 (commit 848aefe, flow of that commit). It ended
SIGNOFF FAIL: 24 checks passed, four failed.

::

   FAIL  structure    fail unread_input: 9 unread inputs not listed under [[allow]]
                      what = "unread_input": cfg_wdata[22], cfg_wdata[23], ...
   FAIL  ir           fail drop/VDD_B: 1.5017 % (at most 0.4), 10.5 mV at
                      u_lane_b.u_cam.u_result.u_macro (22.686, 85.92)
                      fail drop/VSS: 1.4434 % (at most 0.4), 10.1 mV at the same macro
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for rmx_lane_b
   figures: synth_cells=22211 die_area_um2=15077 cell_area_um2=4107.7
            power_mw=35.876 setup_slack_ns=0.050777 hold_slack_ns=0.006533

Timing, clocks, electrical rules, equivalence with the synthesized netlist
and with the RTL, gate-level simulation, coverage, routing, DRC and LVS
passed. The partition's slack in sign-off is +50.8 ps setup at SS and +6.5 ps
hold, in every mode and corner.

* The unread inputs are bits 22 to 30 of the register write data, which no
  field of the lane's window uses. They are now listed under ``[[allow]]``
  with that reason.
* The drop is nearly four times the partition's share. The grid is fed at
  its 15 M7 pin shapes, as the level above will feed it, and its straps were
  laid for connectivity, not sized for drop. This is the next work on the
  grid, together with the top's bumps.
* The mutant draw of the partition differs from the top's, which passes;
  its five survivors (clock model's negative-error flag, a clock gate's test
  enable, a memory-test address bit, a CAM valid bit and the CAM's PID
  compare) each need a better bench run.
* The record needs a whole run with ``--record``.

All four stand in ``signoff/pending``.
