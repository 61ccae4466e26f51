027 Release 1.2
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
5132733, inside the project's working folder so that the lock check could
find the locked files, with an empty build folder and ``signoff/pending``
empty. It synthesized and laid out both levels, built the hand-off views,
exported release 1.0 (commit 1565f4a) with ``make last-release`` and built
its routed top for the frozen check, ran the sign-off command on the
partition and then on the top under the release bars, and then ``make -k
checks check-mbist-cases``.

::

   SIGNOFF PASS rmx_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oeta_rmx: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed            (each level)
   PASS  record       18 of 18 items passed          (rmx_lane_b)
   PASS  goals        6 of 6 items passed            (rmx_lane_b)
   PASS  frozen       4 of 4 items passed            (oeta_rmx: ports, pins, pin order, outline)
   PASS  levels       1 of 1 items passed            (oeta_rmx, reading rmx_lane_b's run)
   PASS  goals        12 of 12 items passed          (oeta_rmx)
   PASS  record       20 of 20 items passed          (oeta_rmx)

The routed DEFs of both levels and the top's GDS came out byte for byte as
those of run 026, so every figure of run 026 holds for the release:

.. code-block:: text

   rmx_lane_b: setup_slack_ns=0.056329 hold_slack_ns=0.008703 cell_area_um2=4016.2 power_mw=18.639
   oeta_rmx:   setup_slack_ns=0.085692 hold_slack_ns=0.010897 cell_area_um2=6085.9 power_mw=39.639
               throughput_gbps=106.58

``make -k checks check-mbist-cases`` then passed with 459 result lines and
no failure: unclamped nets, Vt mix, utilization, latency, throughput, the
four-state check, the power-cycle simulations, flat timing of every mode
and corner (+44.7 ps setup at SS, +9.6 ps hold at FF), scan shift through
all 17 chains, the memory test with a fault planted in each of the 14 SRAMs
and its four bad inputs, the configuration read back after each lane's
memory test, the lockstep comparison over all twelve bench runs, skew, and
sign-off's power table by unit. ``make signoff`` had already built every
hand-off view of ``doc/integration.rst`` (``make handoff``, with the pin
order, the scan description, and the SDC files read back).

The run took 76 minutes. Releases 1.0 (commit 1565f4a) and 1.1 (commit
9bd097b) are rebuilt from their own commits, as the README says.
