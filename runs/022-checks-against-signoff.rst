022 Worst paths, hand-off SDC and skew against sign-off
======================================================

Three of the project's timing checks gave figures that did not match
sign-off's on release 1.0. Each was traced on run 019's layouts and
sign-off folders, and each check was mended.

Worst paths
-----------

``make worst-paths`` read the top path ``correction[0]`` to ``offset[23]``
at +53.0 ps, where sign-off gave +57.5 ps as the worst of the mode. Both
readings were wrong together: sign-off's own table puts that path at
+95.0 ps, and its +57.5 ps belongs to another path, ``offset[3]`` to
``scaled_low[35]``. Sign-off's timing session was rebuilt in a script of
its own and its inputs changed one at a time:

.. list-table::
   :header-rows: 1

   * - difference
     - effect on the path
   * - the layout tool counts a gate's inputs that carry one signal as
       switching together; sign-off's timer has no such term
     - +41.9 ps (53.0 to 95.0); the top's worst 53.0 to 57.4, the
       partition's 35.8 to 36.5
   * - the layout tool against OpenROAD's timer, with that term off
     - +0.05 ps, rounding
   * - sign-off's copy of the sequential library, its DEF against the
       project's database, gated-clock and recovery checks
     - 0.0 each
   * - clock pessimism removal, derates, corner, libraries, partition view
     - the same on both sides

The term showed in the delay report of the restamp's adders, where a MAJ
gate whose A and C inputs come from one net gains about 6 ps, six times
along the carry chain. The target also read its parasitics from
``build/signoff``, which held run 015's top, another layout; that gave the
path +63.5 ps.

The check now turns the term off through the tools' check hooks, takes the
parasitics of the sign-off run in ``WORST_SIGNOFF`` and fails unless that
run's DEF is the layout under check. On release 1.0:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - ``make worst-paths``
     - sign-off
   * - ``oeta_rmx``
     - setup at SS
     - +57.4 ps
     - +57.5 ps
   * - ``oeta_rmx``
     - hold at FF
     - +13.2 ps
     - +13.2 ps
   * - ``rmx_lane_b``
     - setup at SS
     - +36.5 ps
     - +36.5 ps
   * - ``rmx_lane_b``
     - hold at FF
     - +11.7 ps
     - +11.7 ps

Run in OpenROAD, which sign-off's timer is, the same script matched all
15,538 ends of the top within 0.05 ps. The flow's own stages, flat timing
and the hand-off views keep the term, so they read some adder paths slower
than sign-off; run 017's account of flat timing, which put the difference
down to the parasitics alone, left that out, and how much of its 5.6 ps
the term makes was not measured.

Hand-off SDC
------------

Only the slow hand-off SDC files had been read back on the layout, and only
for the worst setup and hold slack. ``make handoff-sdc-readback`` now reads
each of the nine files (three modes at SS, TT and FF) on the routed top with
that corner's parasitics and compares it with the committed constraints of
its mode at the same corner: the worst setup and hold slack, then every
end's slack with clock pessimism removal off on both sides. It fails on a
difference above 0.1 ps, on an end that only one side times, or on anything
dropped or guessed while the file is read.

.. list-table:: Worst slack, hand-off file and committed constraints, release 1.0
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
     - largest difference of an end
   * - ``func``, ``func_b_off``
     - SS
     - 43.46, 43.46
     - 40.44, 40.44
     - 0.031 ps
   * - ``func``, ``func_b_off``
     - TT
     - 370.03, 370.03
     - 25.25, 25.25
     - 0.047 ps
   * - ``func``, ``func_b_off``
     - FF
     - 471.87, 471.84
     - 11.77, 11.76
     - 0.040 ps
   * - ``shift``
     - SS, TT, FF
     - 947.37, 1028.31, 1069.32 on both sides
     - as ``func``
     - 0.045 ps

The worst slacks here have clock pessimism removal off, so they lie below
sign-off's. With it on, the hand-off files are up to 22.3 ps tighter at port
ends, because their port delays count from the clock port. Three bad copies
of typical files fail, each with its own line: a budget raised to 1000 ps,
one raised by 0.8 ps on a port that is not the worst (which the old check
would have passed), and a budget on a port that does not exist. The release
1.1 views passed the same read-back (``make eco-handoff``).

Skew
----

``make checks`` printed a top skew of 227.4 ps at SS and latencies of 99.0
to 311.7 ps, where the documents gave sign-off's 18.9 ps at 261.8 ps. The
extremes were the partition's clock pin, at 99.0 ps with none of the
partition's own latency, and ``slot_sample_b[18]`` at 301.1 ps, and the
figure also carried the 35 ps setup uncertainty. The check now counts each
partition register at the top's arrival on the partition's pin plus its
own latency in the partition's database, one session a corner, and lists
the SRAM clock pins apart. On release 1.0's clock tree databases:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - top registers
     - partition registers under the top
     - both levels
   * - SS
     - 293.0 to 311.7 ps, 18.6 ps
     - 283.0 to 296.0 ps, 13.0 ps
     - 283.0 to 311.7 ps, 28.6 ps
   * - FF
     - 170.8 to 192.0 ps, 21.2 ps
     - 166.4 to 185.6 ps, 19.2 ps
     - 166.4 to 192.0 ps, 25.6 ps

The check takes late arrivals with the constraints' 5% derate on estimated
wires, which puts its latencies above sign-off's, whose figure is the mean
arrival of one level's registers on extracted wires. Release 1.1's layouts
give the same both-level figures (run 021). The plan and the README now give
both kinds, each named. Two new cases fail as they must: the top over a
partition database from before its tree, and over a missing one.
