036 Repairs of the 1.0 GHz grade
================================

Both levels were laid out again in the working folder on the mended RTL,
with the scan enable's hold repair at global route, the kept reset port
buffers and the finishing stage's hold repair on the extracted wires. Only
``signoff run --only`` stages ran; the whole sign-off run and the project's
checks did not.

Power basis
-----------

Sign-off now takes power and static drop over the testbench's measurement
window (``window_start_ns`` to ``window_end_ns``). Release 1.4's layouts,
rebuilt from commit 198357b, were measured again on that window with
``--only power`` on its two metal-change configurations; the slice's figure
is the top's own cells, the top's SRAMs (12.4 mW) and the partition's
figure, as the whole run adds them.

.. list-table:: Power on the measurement window, TT (mW)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5 layouts
   * - partition
     - 22.59
     - 24.12
   * - top's own cells (internal, switching, leakage)
     - 8.80, 3.65, 0.93
     - 10.27, 4.35, 0.92
   * - slice
     - 48.37
     - 52.05
   * - over the whole run (runs 030 and 034)
     - 39.73, 18.76
     - 41.47, 19.36

The grade's rule gives goals of 53.9 and 25.0 mW. A top run with
``--only power`` counts the partition by its Liberty alone, so the slice's
figure was added up by hand as above.

Layouts
-------

::

   first layout of the mended RTL (df537a0), sign-off --only slack,electrical:
     rmx_lane_b  setup +68.6 ps SS, hold +8.8 ps FF: PASS
     oeta_rmx    FAIL hold/func/FF -4.7 ps, rxa_tdata[10] to rx_data_a[10] (30 ends)
                 FAIL port_buffers: presetn, rst_n
   f177d78 (kept reset buffers, scan_en hold repair, finishing hold repair
   with 11 ps at the top, 5 ps in the partition):
     rmx_lane_b  slack, clocks, electrical, routing PASS; setup +68.9, hold +13.2
     oeta_rmx    slack, electrical, routing PASS; setup +80.4, hold +3.0 ps FF
                 (rxb_tdata[87] to rx_data_b[87], under the 5 ps goal)

The finishing stage added 171 delay cells in the partition and 46 at the
top and routed 342 and 92 nets again, with no routing violation. The top's
hold margin at finishing was then raised to 14 ps, since sign-off read the
link inputs up to 8 ps worse than the stage's own extraction. With it the
stage added 247 cells at the top, and sign-off's slack stage passed with
setup +80.4 ps at SS and hold +6.6 ps at FF (commit 8fda4ad).

Not run
-------

The whole sign-off run of either level, so goals, equivalence, gate-level
simulation, coverage and mutants inside it, IR drop on the new power
basis, DRC and LVS; and ``make checks`` and ``make check-cases`` on the new
layouts. The benches of the three faults, the lookup tag bench and the RTL
checks (lockstep, four-state, acceptance, configuration reset, latency,
memory test, lane select) passed on the mended RTL in their own folders.
