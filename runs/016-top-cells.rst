016 What the top's cells are for
================================

The top grows from 29,709 cells at synthesis to 43,855 routed (taps and
fillers left out), 48% more, while the partition grows 17%. The routed top of
run 015 was broken down by the name that each added cell gets from the step
that adds it, stage by stage from the saved databases, and each hold buffer
by what it drives, found by following its output through further buffers to
the first pin that is not a buffer's.

.. list-table:: Cells of the top without the partition, layout of run 015
   :header-rows: 1

   * - kind
     - added by
     - cells
     - area (um2)
   * - logic from synthesis, resized or remapped
     - synthesis, setup repair
     - 29,093 + 2,046 remapped
     - 4,916 + 203
   * - buffers on long or slow nets
     - timing-driven global placement (9,656), setup repair after the tree (1,004)
     - 10,660
     - 926
   * - slew and wire-length buffers
     - repair after placement
     - 70
     - 8
   * - port buffers
     - clock tree stage
     - 452
     - 37
   * - clock tree, SRAM clock buffers included
     - clock tree stage
     - 262
     - 81
   * - hold buffers
     - repair after the tree (994) and at global route (278)
     - 1,272
     - 105
   * - total
     -
     - 43,855
     - 6,276

Most of the growth is setup repair on long wires. Lane A's logic lies in the
south strip, 200 um from the CAM's result SRAM in the west to the buffer
SRAMs in the east, and the scheduler, output stage and registers lie in the
north-east, beside the partition. The placement's 9,656 buffers are spread
over all of it, on 6,203 nets, most of which have one or two; the scan
enable's fanout tree (785) is the only large group. The partition, 160 by 94 um and filled to 74%, needed 2,040
of them. A rebuild whose global placement kept none of its buffering
(``-keep_resize_below_overflow 0``) showed that they are needed: repair after
placement and after the tree added 9,891 buffers instead, and the top ended at
+39.0 ps setup against +44.3, so that change was not kept.

.. list-table:: Hold buffers of the top, by what they drive (run 015's layout)
   :header-rows: 1

   * - path
     - buffers
   * - register to the scan input of the next register in its chain
     - 430
   * - logic to a register's data input
     - 421
   * - logic to an SRAM's write data, address or enables
     - 235
   * - input port to a register or to logic
     - 148
   * - other logic
     - 38

None of them repairs a miss that sign-off, one corner at a time, does not
see. The flow times SS and FF in one session, but no clock of the design is
generated or divided, so no latency of one corner is carried into the other,
and the final report reads the parasitics once for each corner. The kit's scan
flops check hold at their scan input whatever the scan enable holds, in
sign-off as in the flow. The SRAMs' share comes from their models' 50 ps hold
time and from their clock arrival: each SRAM hung on the net above its
nearest register leaf, so it was clocked with the registers that write it.

The top's SRAMs now hang one tree level higher (``flow/cts.tcl``), so that
they are clocked about one buffer ahead of the registers around them. Lane
A's read paths gain that time and its write data gains hold. The partition's
SRAMs stay where they were: the same change there cost its worst path 5 ps.

.. list-table:: The top before and after, flow's final report
   :header-rows: 1

   * - figure
     - run 015's layout
     - SRAMs one level earlier
   * - setup at SS (ps)
     - +44.3
     - +47.7
   * - hold at FF (ps)
     - +5.5
     - +11.3
   * - cells
     - 43,855
     - 43,660
   * - of them hold buffers
     - 1,272
     - 1,149
   * - hold buffers at SRAM inputs
     - 235
     - 63
   * - cell area (um2)
     - 6,276
     - 6,258

The partition's layout is unchanged. The sign-off figures of the new top,
power included, are those of run 017.
