011 The partition's grid sized for drop
=======================================

Run 009 measured 1.50% of static drop on VDD_B and 1.44% on VSS against the
partition's limit of 0.4%, worst at the CAM's result SRAM. The segment
currents that sign-off's ir check writes showed two causes:

* The result SRAM is 5.5 um wide, so one 0.12 um M5 strap crossed it, and
  its whole current (3.5 mA) climbed through the two V5 and V6 stacks on that
  strap.
* Elsewhere each rail-to-M5 stack (V2, V3 and V4, one cut each) carried about
  28 uA, 1.3 mV, and the rail between two M5 straps 5.4 um apart another
  0.7 mV.

The grid was rebuilt on run 009's routed database, outside the flow, with
each candidate and the same instance powers, to find which layers matter
(figures are the drop on VDD_B):

.. list-table::
   :header-rows: 1

   * - grid
     - drop
     - worst at
   * - run 009: M5 5.4 um, M6 5.4 um, M7 10.8 um
     - 1.50%
     - CAM result SRAM
   * - M5 2.7, M6 2.7, M7 5.4
     - 0.54%
     - CAM result SRAM
   * - as above, straps of their own over each SRAM
     - 0.39%
     - rows near the clock model
   * - M5 1.8, M6 5.4, M7 10.8, straps over each SRAM
     - 0.30%
     - CAM result SRAM

M6 and M7 density changed nothing once each SRAM had straps of its own, so
they keep their pitch and only M5 is denser. Over the three larger SRAM types
M5 stands at 1.08 um and M6 at 2.7 um; over the CAM's result SRAM at 0.54 and
0.9 um.

The flow then ran from the floorplan (commit 23f441c), and sign-off's ir
check on the new layout (``--only ir``) read:

::

   VDD_B  Total power 3.59e-02 W  Worstcase IR drop 2.09e-03 V  Percentage drop 0.30 %
   VSS    Total power 3.59e-02 W  Percentage drop 0.24 %

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs 007 and 009)
     - this run
   * - drop VDD_B / VSS
     - 1.50% / 1.44%
     - 0.30% / 0.24%
   * - setup at SS, flow's final report
     - +46.3 ps
     - +32.7 ps
   * - hold at FF, flow's final report
     - +14.5 ps
     - +12.5 ps
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0

The denser M5 takes about 17% of its tracks, and setup lost 14 ps; the
worst path is now the clock model's SRAM read to the queue's join deadline.
