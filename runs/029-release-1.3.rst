029 Release 1.3
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
b4ce4f0 beside the project's working folder, so that the lock check could
find the locked files, with an empty build folder and ``signoff/pending``
empty. It synthesized and laid out both levels with their spares, ran the
spare check after every layout stage, built the hand-off views with the
spare and revision tables, exported release 1.0 (commit 1565f4a) with ``make
last-release`` and built its routed top for the frozen check, ran the
sign-off command on the partition and then on the top under the release
bars, and then ``make -k checks check-mbist-cases``.

::

   SIGNOFF PASS rmx_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oeta_rmx: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed            (each level)
   PASS  goals        6 of 6 items passed            (rmx_lane_b)
   PASS  record       18 of 18 items passed          (rmx_lane_b)
   PASS  frozen       4 of 4 items passed            (oeta_rmx: ports, pins, pin order, outline)
   PASS  levels       1 of 1 items passed            (oeta_rmx, reading rmx_lane_b's run)
   PASS  goals        12 of 12 items passed          (oeta_rmx)
   PASS  record       20 of 20 items passed          (oeta_rmx)

The routed DEFs of both levels came out byte for byte as those of run 028,
so every figure of run 028 holds for the release:

.. code-block:: text

   rmx_lane_b: setup_slack_ns=0.061878 hold_slack_ns=0.008071 cell_area_um2=4069.3 power_mw=18.764
   oeta_rmx:   setup_slack_ns=0.053607 hold_slack_ns=0.01249 cell_area_um2=6212 power_mw=39.726
               throughput_gbps=106.58

``make -k checks check-mbist-cases`` then passed with 530 result lines and
no failure: unclamped nets (0 of 233), Vt mix, utilization, latency,
throughput, the four-state check, the power-cycle simulations on the RTL,
synthesized and routed netlists with the spare flops in, flat timing of
every mode and corner (+42.0 ps setup at SS, +11.7 ps hold at FF), scan
shift through all 17 chains with the spare flops, the memory test with a
fault planted in each of the 14 SRAMs and its four bad inputs, the
configuration read back after each lane's memory test, the lockstep
comparison over all twelve bench runs, skew, sign-off's power table by
unit, and the spare check at both levels (15 and 10 items, largest
distances 28.0 and 29.4 um). ``make signoff`` had already built every
hand-off view of ``doc/integration.rst`` (``make handoff``, with the pin
order, the scan description, the spare and revision tables, and the SDC
files read back).

The run took 79 minutes.

Releases 1.0 (commit 1565f4a), 1.1 (commit 9bd097b) and 1.2 (commit
5132733) are rebuilt from their own commits, as the README says.
