023 Release 1.1
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
9bd097b, inside the project's working folder so that the lock check could
find the locked limits, with an empty build folder and ``signoff/pending``
empty. It rebuilt release 1.0's layouts, then the ECO of both levels, ran
the sign-off command on the four configurations under the release bars, and
then ``make eco-checks`` on the ECO's layouts.

::

   SIGNOFF PASS rmx_lane_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS oeta_rmx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rmx_lane_b_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS oeta_rmx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed            (each ECO configuration; 3 of 3 for 1.0's)
   PASS  record       18 of 18 items passed          (rmx_lane_b_eco)
   PASS  frozen       5 of 5 items passed            (rmx_lane_b_eco)
   PASS  record       20 of 20 items passed          (oeta_rmx_eco)
   PASS  frozen       5 of 5 items passed            (oeta_rmx_eco)
   PASS  levels       1 of 1 items passed            (oeta_rmx_eco, reading rmx_lane_b_eco's run)
   PASS  goals        12 of 12 items passed          (oeta_rmx_eco)

Every layout came out byte for byte as in the runs before it: 1.0's routed
DEFs as in run 019, and the ECO stages' routed databases, DEFs and GDS as in
run 021. So every figure of run 021 holds for the release, and the
``record`` check found them within 2% of ``runs/signoff.csv``. ``make eco-checks`` then
passed with the same 434 result lines as in run 021 and no failure, the
memory test's 14 planted faults and its four bad inputs included.

The run took 121 minutes. Release 1.0 stays commit 1565f4a; its
layouts and views are still built, unchanged, under ``build/flow/``.
