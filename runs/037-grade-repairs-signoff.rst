037 Repairs of the 1.0 GHz grade: the whole sign-off run
=========================================================

The layouts of run 036 (RTL of commit 72d76ad, flow of commit 8fda4ad)
were signed off with ``make signoff SIGNOFF_FLAGS=--record`` in the working
folder at commit cc9d21d, with every project check. The build folder had
been made from committed files on an empty machine, and ``make all``
found every stage up to date before the run. Both levels gave
``SIGNOFF PASS``, and ``make -k checks check-mbist-cases`` then gave 533
PASS lines and no FAIL.

::

   SIGNOFF PASS rmx_lane_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oeta_rmx: 30 passed; not applicable: antenna, rebuilt, faults, record
   goals power_mw pass 52.384 (at most 53.9)
   goals hold_slack_func_FF_ns pass 0.006607 (at least 0.005)
   ir drop/VDD pass 1.0691 % (at most 2), 7.48 mV at clkbuf_5_2__f_clk
   ir drop/VSS pass 0.30457 % (at most 0.4), 2.13 mV at clkbuf_2_2__f_clk   (rmx_lane_b)
   PASS  flat timing func FF: setup WNS 290.5 ps, TNS 0.0 ps, hold WHS 7.3 ps, THS 0.0 ps, ...; margins 0 ps setup, 5 ps hold

.. list-table:: Sign-off figures against release 1.5
   :header-rows: 1

   * - figure
     - run 037
     - release 1.5 (run 034)
   * - setup at SS, top and partition (ps)
     - +80.4, +68.9
     - +50.6, +98.8
   * - hold at FF, top and partition (ps)
     - +6.6, +13.2
     - +8.7, +6.8
   * - flat timing, setup at SS and hold at FF (ps)
     - +48.1, +7.3
     - +33.8, +8.6
   * - power on the measurement window, slice and partition (mW)
     - 52.38, 24.03
     - 52.05, 24.12 (run 036)
   * - static drop, top (VDD, VDD_B, VSS) and partition (VDD_B, VSS)
     - 1.07%, 0.62%, 0.82%; 0.27%, 0.30%
     - 0.90% top, 0.24% partition over the whole run
   * - cell area, top and partition (um2)
     - 6,119.2, 4,017.3
     - 6,120.4, 4,070.8
   * - cells of both levels, by sign-off's count
     - 49,504
     - 49,836
   * - SLVT over both levels
     - 1.7% (top 2.8%, partition 0.0%)
     - 0.8%
   * - coverage, lines and branches (top; partition)
     - 99.86, 99.79; 99.80, 99.71
     - 99.86, 99.79; 99.80, 99.71
   * - mutants (control)
     - 93.3% (85%) top, 86.7% (100%) partition
     - 100% (85%), 86.7% (100%)
   * - equivalence, compare points resting on random cycles
     - 107 of 21,879 top, 44 of 15,472 partition
     - 45 of 21,862, 42 of 15,475
   * - hold buffers, all and on the top's input ports
     - 875 top, 646 partition; 260
     - 460, 488; 204

Static drop is now taken on the measurement window's power, the peak
workload, where run 034 took it over the whole run, so the two columns of
that row are on different bases.

Clean checkout
--------------

A clean checkout of commit 9c94efa, built with ``make`` from an empty build
folder, gave both final DEFs byte for byte equal to the working folder's,
and its ``make signoff SIGNOFF_FLAGS=--record`` gave the same two verdicts
and the same recorded figures in ``runs/signoff.csv``. Its project checks,
with the unit checks added after the first run, gave 601 PASS lines and no
FAIL.

Mutants
-------

The top's draw left two survivors in the mended APB bridge: the clear of
the held access under the APB reset with ``!active`` inverted, and the
``clk`` side's synchronized copy of the APB reset stuck at 0. Neither
changes an outcome that the interface document rules on: the held access
is read only after a new access has loaded it, and an access that the
bridge still accepts while ``presetn`` is low is performed once, which the
document allows. The bridge's reset bench now has a line for each
(``presetn clears the held access``, read on the bridge's registers, and
``no command once presetn reaches clk``, at the bridge's ports against the
rule that the bridge states), and ``make check-apb-reset-faults`` shows
each planted fault failing its own line (commit e8bfc07). Sign-off's
mutant stage was not run again after that commit.

The other survivors are those of run 034: in the partition, a lost carry
of the lane select's lateness (5) and a stuck bit of its head order (23),
whose planted copies the lane select's unit bench catches, the error
registers' clock gate held open (7) and one address bit of the CAM's
memory test (9); at the top, control survivors 94, 95 and 101. Each of
these five now has a unit check that fails on a planted copy of it and
passes on the RTL: the clock model's error gate judged at its output
against the slot cycle in which its registers load (c973eb4), the order of
every SRAM's March C- on its pins (301ab86), and a directed bench of the
register block for lane accesses at the edges of a memory test, counter
carries and the lane strobes across resets (4c978b9). None of them changes
an output of the top that the documents rule on. The memory test's new
lines pass on the RTL and the routed netlists.

Hold causes
-----------

``make hold-causes`` stopped at the partition's first buffer on
``scan_en``'s tree, which the functional constraints leave untimed. Such
buffers are now timed as the shift mode times them (commit edc08b5). On
these layouts:

::

   hold cause oeta_rmx: 875 hold buffers at FF in 8 causes
   hold cause scan shift, flop to next flop:                 269
   hold cause input port to a free register:                 260
   hold cause into an SRAM clocked through its gate:         257
   hold cause scan_en tree, shift mode:                        1

By port, link B's data takes 141 of the 260 (its keep 16, id 4), the time
count 53, the APB write data 19 and link A's data 16 (its keep and id 4
each). Their capture registers are clocked on average 21.6 ps after the
mean register arrival at FF on link B's data, 23.8 ps on link A's and
12.5 ps on the time count, and the buffered paths end with about 22 ps of
hold slack. The new layout has 56 more buffers on the input ports than run 034's, with
the finishing stage's hold repair at a 14 ps margin, so the project row for
them stays in ``signoff/pending`` at 260 against 70.

Not run
-------

No ``--release`` run was made. Sign-off's mutant stage did not run again after the new unit checks.
CI (``.ci/run`` on a clean clone of caa6679, with an empty HOME) passed in
827 s, beside a ``make check-cases`` run, which passed.
