012 The top's fixed outline and its mesh under the bumps
========================================================

Run 010 left the top's grid without feed points (no bump map) and its
utilization at 58.1% flat against 54%. At RTL freeze the outline was fixed
from the routed areas of runs 009 and 010: 23,900 um2 of cells and SRAMs
over a core of 297.54 x 148.77 um is 54%. The synthesized cells grow about
20% through scan, the clock trees and repair, which is why the core is no
longer sized from them.

The M8 and M9 straps of run 010 (1.6 um at a 20 um pair pitch) would not
carry the north-east corner's VDD, which the plan feeds from the southern
bumps alone: about 115 um of M9 at 0.4 ohm a square. The new mesh has seven
pairs of 1.8 um straps a bump pitch on both layers, aligned so that every
bump sits on two straps of its own net, VDD_B and VSS over the partition and
VDD and VSS elsewhere. pdngen cuts the always-on mesh at the partition's
halo; the grid script redraws each VSS strap that meets its partner across a
seam as one strap (32 on M8, 28 on M9), since shapes that only overlap are
not joined by the grid analysis. Link A's SRAMs got the partition's SRAM
straps, and the CAM's result SRAM M7 straps of its own, because with only
the M7 pitch of 10.8 um its grid was cut off from the mesh.

``flow/bumps.py`` writes the map into ``signoff/oeta_rmx_bumps.toml``: 21
bumps, 4 VDD on the southern row, 4 VDD_B over the partition, 10 VSS, and 3
supply bumps of the switched rail over the north-east corner with no metal
of this block under them.

The flow ran from synthesis (commit 702f8fa): no global-route overflow, no
router violation, +44.3 ps setup and +5.5 ps hold in its final report. Then
sign-off's grid and ir checks (``--only grid,ir``) on that layout, with the
partition's whole run of commit 1c34e2c:

::

   grid  9 of 10 items passed (the tenth: the pending row fed/* is now obsolete)
   VDD    Total power 3.97e-02 W  Worstcase IR drop 1.00e-02 V  Percentage drop 1.43 %
   VDD_B  Total power 3.59e-02 W  Worstcase IR drop 6.52e-03 V  Percentage drop 0.93 %
   VSS    Percentage drop 1.21 %
   note: static, with ideal supplies: VDD at the 8 points of power.sources;
         VDD_B at the 8 points of power.sources; VSS at the 20 points of power.sources

VDD's worst point is at (181.5, 127.2) um, in the north-east corner just east
of the seam and the farthest from the southern VDD bumps. VSS is worst over
the partition. Both pending rows of the grid and the drop were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - this run
   * - core
     - 286.7 x 143.4 um
     - 297.5 x 148.8 um
   * - utilization, flat, routed
     - 58.1%
     - 54.3%
   * - drop VDD / VDD_B / VSS (limit 2.0%)
     - not measured
     - 1.43% / 0.93% / 1.21%
   * - setup / hold, flow's final report
     - +46.3 / +11.3 ps
     - +44.3 / +5.5 ps

With the partition's own 0.30%, VDD_B drops 1.23% from bump to cell, within
the 2.4% that the two levels share.
