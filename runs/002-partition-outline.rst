002 Partition outline
=====================

The floorplan script sizes the partition from its synthesized content: the
height from the buffer macros (84 um, a 2 um halo and 2.5 um of rows above and
below), the width from cells and SRAMs at 60%, on the 40 um bump pitch so that
both upright seams of VDD_B fall midway between bump columns. Rounded to the
nearest pitch the width came out at 200 um, which leaves too little of the
top's width for link A's east column (two facing buffer pairs, about 99 um).
Rounding down gives 160 um. Both outlines were placed (timing-driven global
placement, repair, legalization, slow corner, 5% derates, 35 ps uncertainty,
ideal clocks).

.. list-table::
   :header-rows: 1

   * - outline (um)
     - cells and SRAMs over the core
     - rows filled
     - WNS
     - TNS
     - hold
     - overflow
   * - 200.0 x 94.2
     - 60%
     - 
     - +35.3 ps
     - 0
     - +5.2 ps
     - 0
   * - 160.0 x 94.2
     - 76%
     - 73%
     - +10.7 ps
     - 0
     - -0.7 ps
     - 0

The narrower outline still meets setup at placement and its global route
shows no overflow (M6 is the busiest layer at 32% of its tracks), so the
script rounds down. The first attempt at 160 um failed in global placement
(GPL-0302) with a fixed target density of 0.6 and a padding of one site a
side; the place script now derives the target density from the rows' fill.
Hold is not repaired at this stage.
