019 Release 1.0
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
1565f4a, inside the project's working folder so that the lock check could
find the locked limits, with an empty build folder, ``signoff/pending``
empty and the same thread counts as run 017. The release bars apply to both
levels: nothing may be open.

::

   SIGNOFF PASS rmx_lane_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS oeta_rmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed            (both levels)
   PASS  record       18 of 18 items passed          (rmx_lane_b)
   PASS  record       20 of 20 items passed          (oeta_rmx)
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed

Every layout, view and GDS came out byte for byte as in run 017, so every
figure of that run holds for the release: the ``record`` check found all of
them within 2% of ``runs/signoff.csv``, and the figures that the runs print
are the same to the last digit. ``make checks`` passed again on the release
layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rmx_lane_b``
     - ``oeta_rmx``
   * - setup at SS, every mode
     - +36.5 ps
     - +57.5 ps
   * - hold at FF, every mode
     - +11.7 ps
     - +13.2 ps
   * - cell area
     - 4,071.2 um2
     - 6,257.7 um2, the partition and SRAMs aside
   * - power, peak workload
     - 35.9 mW
     - 75.7 mW, the partition included
   * - static drop
     - 0.30% VDD_B, 0.24% VSS
     - 1.42% VDD, 0.93% VDD_B, 1.22% VSS
   * - mutants
     - 93.3%, control 100%
     - 96.7%, control 90%
   * - throughput
     -
     - 106.58 Gb/s

What the release leaves open is listed in the README: the five mutant
survivors that no port shows, the memory test's lane-only report, the
assumed corner scaling of flat timing, DRC on sampled windows, typical-only
SRAM views and the 16 um bump pads.
