035 Release 1.5
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 5fcd4ca in the clean
clone of run 034, beside the project's working folder so that the lock check
could find the locked files. The clone had built commit e5611c9 in run 034,
and 5fcd4ca changes records, documents and pictures only, so no stage was
built again: the stages redo their work only when the content of their
inputs changes. It ran the sign-off command on both configurations under
the release bars, with ``signoff/pending`` holding the project's row for the
input-port hold buffers, and then ``make -k checks check-mbist-cases``.

::

   SIGNOFF PASS rmx_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oeta_rmx: 31 passed; not applicable: antenna, rebuilt, faults
   rmx_lane_b: setup_slack_ns=0.09885 hold_slack_ns=0.006828 cell_area_um2=4070.79 power_mw=19.357
   oeta_rmx:   setup_slack_ns=0.050558 hold_slack_ns=0.008711 cell_area_um2=6120.41 power_mw=41.472

Each report marks its run as a release run with the verdict PASS. Under
the release bars the record check runs against ``runs/signoff.csv`` of run
034 and passes at both levels, so the partition counts 29 passed and the top
31, against run 034's 28 and 30. Every figure of run 034 holds for the
release.

``make -k checks check-mbist-cases`` then gave 504 PASS lines and no FAIL
line, the same checks and results as run 034 (skew 46.1 ps, flat timing
+33.8 and +8.6 ps, Vt mix 0.8% SLVT, utilization 53.9%, the testbench's
12 runs on the routed netlists, latency 8, 125.3 Gb/s). The whole run took
46 minutes (00:29 to 01:15).

``make check-cases`` was run afterwards on the working folder's build of
the same layouts. Two of its cases had not been moved to the 1.0 GHz grade
and passed where they must fail: the flat timing case's short clock was
still 1,076 ps, longer than the new period, and the hand-off read-back case
edited the time count's budget only when its last digit was 0 to 8, which
the new layout's 717.9 ps is not. Both were fixed after the release commit
(7e13c36) and fail again as they must; the checks themselves did not change.
Every other case failed as it must.

Release 1.5 is not signed off at one project target: 204 hold buffers stay
on the top's input ports against 70 (run 034).
