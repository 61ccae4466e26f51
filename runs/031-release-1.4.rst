031 Release 1.4
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
198357b beside the project's working folder, so that the lock check could
find the locked files, with an empty build folder and ``signoff/pending``
empty. It synthesized and laid out both levels of release 1.3 with their
spares, ran the spare check after every layout stage, built release 1.3's
hand-off views, exported release 1.0 (commit 1565f4a) with ``make
last-release`` and built its routed top for the base top's frozen check,
applied ``eco/`` to a copy of the sources and built the metal-only change
of both levels on release 1.3's routed databases (``make eco``: plan,
ECO stage, GDS, views, SPEF, hand-off with the changed nets and layers),
synthesized the patched RTL of each level for the sign-off command, ran the
command on the four configurations under the release bars, and then ``make
-k checks check-mbist-cases`` on release 1.3's layouts and ``make
eco-checks`` on the ECO's. The run took 2 hours 28 minutes (04:00 to 06:28)
with at most 9.7 GB resident.

::

   SIGNOFF PASS rmx_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oeta_rmx: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rmx_lane_b_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS oeta_rmx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       5 of 5 items passed            (oeta_rmx_eco: base layers, ports, pins, pin order, outline)
   PASS  levels       1 of 1 items passed            (oeta_rmx_eco, reading rmx_lane_b_eco's run)
   PASS  goals        16 of 16 items passed          (oeta_rmx_eco)
   PASS  record       20 of 20 items passed          (oeta_rmx_eco)

Each report marks its run as a release run with the verdict PASS. Under
the release bars the partition's ECO configuration also runs its record
check, so it counts 30 passed against run 030's 29.

Layouts
-------

The routed DEFs of release 1.3's levels, and the ECO's routed DEFs,
netlists and GDS of both levels, came out byte for byte as those of run
030 in the working folder, so every table of run 030 (slack at each
insertion point, spares used, nets and masks changed, slack by mode and
corner, power by group) holds for the release. The sign-off figures:

.. code-block:: text

   rmx_lane_b:     setup_slack_ns=0.061878 hold_slack_ns=0.008071 cell_area_um2=4069.3 power_mw=18.764
   oeta_rmx:       setup_slack_ns=0.053607 hold_slack_ns=0.01249  cell_area_um2=6212   power_mw=39.726
   rmx_lane_b_eco: setup_slack_ns=0.061878 hold_slack_ns=0.008063 cell_area_um2=4069.3 power_mw=18.765
   oeta_rmx_eco:   setup_slack_ns=0.053605 hold_slack_ns=0.012468 cell_area_um2=6212   power_mw=39.727
                   throughput_gbps=106.58

Project checks
--------------

``make -k checks check-mbist-cases`` on release 1.3's layouts gave 474
PASS lines and ``make eco-checks`` on the ECO's 497, with no FAIL line in
the whole run. On the ECO's layouts, with the patched testbench and model
and the expected revision 0x02:

* unclamped nets 0 of 233; Vt mix 3.8% SLVT over both levels; utilization
  54.1%;
* latency 8 cycles for each of 3,102 packets; 12.000 cycles a packet;
  106.6 Gb/s;
* the four-state check and the power-cycle simulations on the patched RTL,
  the synthesized and the routed netlists (41,113 cycles at most), ID
  0x524D5802 read while domain B was off;
* all 12 runs of the patched testbench on both routed ECO netlists
  together (``make check-bench-routed``);
* flat timing of every mode: +42.0 ps setup at SS, +11.7 ps hold at FF;
* skew of both levels' registers together 69.7 ps at SS (371.6 to
  441.3 ps);
* scan shift through all 17 chains, the ``pclk`` chain included, 0
  mismatches; configuration read back (323 words); the memory test with a
  fault planted in each of the 14 SRAMs, each setting its own bit of MEMORY
  FAILS;
* the GDS comparison with release 1.3 at each level: none of the 16 base
  layers in use differs, no cell master or placed instance differs, 12
  layers change (M2 to M7 and V1 to V6);
* the spare check: 4 used spares in 1 group in the partition and 14 in 3
  groups at the top, each where release 1.3 placed it; the used flop behind
  its used gate, in its chain, its gate enabled whenever reset is; every
  other spare tied, open and gated by reset; largest distance 29.4 and
  28.0 um; revision byte 0x02 from 8 of 8 pairs;
* ``make check-eco-faults``: 24 of 24 faults planted in the changed logic
  caught, the control passing; ``make check-power-lost``: 469 STATUS reads,
  195 clears (42 while isolated), 0 errors.

``make signoff`` built every hand-off view of both builds on the way, as
the integration guide lists them: release 1.3's under ``build/flow/`` and
the ECO's under ``build/eco/`` (GDS, routed database, netlist, SPEF, LEF,
Liberty per corner, SDC per mode and corner read back, pin order, scan
description, UPF, spare tables with the used column, the revision table at
0x02, and the changed nets and layers of each level).

Release 1.4 is commit 198357b.
