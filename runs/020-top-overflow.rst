020 The top's global route overflow
==================================

Runs 016 to 019 gave the top 39 tracks of overflow before detailed routing,
against 2 in run 015, and took the rise to come from the SRAM clock taps of
run 016. The route stage of 1.0 (run 019's layout) was read again and its
second global route repeated at 4 threads from the same clock tree database.

What the route stage did
------------------------

The 39 is not what detailed routing starts from. The second global route of
the route stage counted 7,770 tracks of overflow after its first routes, 44
after the maze pass and 39 after its first extra rip-up round, and the second
round cleared them all.

The final global route of 1.0 has no overflow on any layer, and the stage
would have failed with any left, because it does not allow congestion. No
congestion report file was written, since nothing was left to report. The 2
of run 015 was the same in-between figure. The runs table now gives 0 for
runs 016 (the layout kept), 017 and 019.

Where it sat
------------

All 39 gcell edges are horizontal, over lane A's buffer banks 1 (x 228.9 to
245.6 um) and 2 (x 249.6 to 266.4 um), between y 2.9 and 27.4 um. Each has
capacity 1 and usage 2, one aside at 5 and 6. Twenty-nine of them form one
gcell row (y 15.96 to 16.53 um) across the whole width of bank 2, taken by a
single pair of nets. Just before, after the maze pass, the overflow split as
42 on M6 and 2 on M4.

The banks block M1 to M4 over their whole area, so M6 is the only horizontal
layer open over a bank, and the SRAM grid's M6 straps there lie at a 2.7 um
pitch, twice as dense as over the core. Where a strap pair covers a 0.57 um
gcell only one track is free.

Cause
-----

Every net named in the congestion report is lane A's write data to the
banks' ``wd_in`` pins: 14 reach bank 2, 13 bank 3 and 5 bank 1. Six come
from ``u_ingest.write_beat_data`` through placement buffers and eight from
the write-data select gates. Of 128 ``write_beat_data`` registers, 105 sit in
the channel between banks 0 and 1 (x about 224 um), as do 97 of the 128 skid
registers, while the bank 2 and 3 selectors sit in the channel between banks
2 and 3 (x about 270 um). So 313 nets cross the two back-to-back banks, with
471 loads on the far side.

Run 016's change moved this only a little. With the same placement, the
clock tree stage's repair then left 63 hold buffers at SRAM inputs in place
of 235 and restructured about 31 write-path cells, and some write-data nets
came to feed both channels.

.. list-table::
   :header-rows: 1

   * - second global route
     - before run 016
     - 1.0
   * - overflow of the first routes
     - 5,935
     - 7,770
   * - after the maze pass
     - 3
     - 44
   * - after the first extra round
     - 0
     - 39
   * - final
     - 0
     - 0
   * - nets crossing banks 1 and 2
     - 319
     - 313
   * - wire length
     - 412,438 um
     - 421,500 um

The in-between figures are not stable. The second global route alone, run
again on the same database, gave 58 after the maze pass and 5 after the
first round; before run 016 it gave 2 to 24 and at most 3.

Fix for the next base change
----------------------------

If more routing margin is wanted over the banks, each bit's beat and skid
select should stay in one channel, which a placement region found by query
can hold. That cuts the crossings of banks 1 and 2 from 313 to 128. Thinning
the banks' M6 straps would spend IR margin (VDD 1.42% against 2.0%). Neither
1.0's layout nor release 1.1's ECO changes this.

The ECO's incremental global routes rerouted 73 nets in the partition and
74 at the top, each with no overflow on any layer, and detailed routing
ended with no violation at either level (run 021).

Not done: the rebuilt databases were not routed in detail, the per-layer
split is known only after the maze pass, and the selector cells' role was
read from their connections.
