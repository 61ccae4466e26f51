Oeta-RMX specification
======================

Oeta-RMX is one slice of a statistical transport-stream remultiplexer. Two
128-bit AXI4-Stream input links carry 188-byte packets of up to
``PROGRAMS_PER_LINK`` programs each, 24 in this build. The slice maps each
packet's PID through a content-addressable table, tracks each program's clock
from its PCRs, queues packets per program, and sends one packet every 12-cycle
slot on one 128-bit output link, earliest deadline first. PCRs are restamped
for the exact departure cycle. Link B's half of the slice runs from a rail
that the line card can switch off.

The core clock ``clk`` runs at 1.0 GHz (1.000 ns) at SS, 0.63 V, 100 C. This
is release 1.5, the 1.0 GHz speed grade, which the head of the repository
builds. The 850 MHz grade (1.176 ns) is release 1.4, with the same function,
ports and die, and is rebuilt from commit 198357b (section Release 1.5). The
ports, registers and the outcome of every collision are in the interface
document. This document gives the function, the cycle timing that the
reference model follows, the floorplan, clocking, power and test.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - derivation
   * - beats per packet
     - 12
     - 188 bytes in 16-byte beats, 12 bytes in the last
   * - slot
     - 12 cycles
     - one beat a cycle on the output link
   * - throughput
     - 125.3 Gb/s
     - 1504 bits in 12 x 1.000 ns (106.6 Gb/s at 1.176 ns in release 1.4)
   * - packet slots per lane
     - 85
     - 4 banks x 256 rows / 12 beats, 3 rows a slot
   * - CAM entries per lane
     - 64
     - one per input PID
   * - programs per link
     - 24
     - the setting, of 24 to 40, that brings the first synthesis nearest
       the planned 52,000 cells
   * - time width *N*
     - 24 bits
     - 2\ :sup:`23` ticks (0.31 s) covers the largest delay budget
   * - delay budget
     - 22 bits
     - up to 155 ms in 27 MHz ticks
   * - drift estimate
     - 11 bits signed
     - 2\ :sup:`-24` a unit, range +-61 ppm
   * - decision-to-first-beat latency *L*
     - 8 cycles
     - within the limit of 9, with one cycle of margin

Data flow
---------

Each lane has an ingest unit, the CAM, the clock model, the queue manager and
its share of the scheduler. Link A's lane ``u_lane_a`` sits in the top; link
B's lane ``u_lane_b`` is the partition ``rmx_lane_b``. The top holds the
final compare (``rmx_sched``), the output stage (``rmx_out``), the APB bridge
(``rmx_apb``), the registers and counters (``rmx_regs``), the time reference
(``rmx_time``) and the clamps.

Time reference
~~~~~~~~~~~~~~

``time_count`` carries the 27 MHz system time in PCR form. The slice works in
a linear tick count modulo 2\ :sup:`24`::

   lin(t) = (t[41:9] * 300 + t[8:0]) mod 2^24

All differences and comparisons below are modulo 2\ :sup:`24`. A difference
is negative when its bit 23 is set.

The slot sample of slot *k* is *S*\ :sub:`k` = lin(``time_count`` during cycle
*s*\ :sub:`k` - 6). The reference of cycle *n* is
ref(*n*) = lin(``time_count`` during cycle *n* - 19). The packet of slot *k*
leaves in cycle *s*\ :sub:`k` + 13, so ref(*s*\ :sub:`k` + 13) =
*S*\ :sub:`k`: the reference at departure is the slot sample. The time count
changes at most once in 37 cycles at 1.0 GHz (27 MHz against 1.000 ns; once
in 31 cycles at 850 MHz). Both intervals are longer than the delay of 19
cycles, so at most one change is in flight, and ``rmx_time`` builds the delay
from a held value and a cycle counter rather than a register chain. The
locked testbench steps the count once in 31 or 32 cycles at either clock,
more often than the chip's count at 1.0 GHz.

Ingest
~~~~~~

Ingest checks framing as the interface document defines it. A packet that
fails is dropped and counted as a framing error at its last beat. The first
beat is held while the CAM is searched. The arrival stamp of a packet is
ref(*n*\ :sub:`0`), where *n*\ :sub:`0` is the cycle in which its first beat
is accepted.

The lowest-numbered free slot is taken from the free-slot map in cycle
*n*\ :sub:`0` + 4, from the map as it stands in that cycle. With no free
slot the packet is dropped and counted as buffer full. Beat *b* of the
packet in slot *s* is written to bank *b* mod 4 at row 3\ *s* + *b* div 4.
Bank *j* is read only in cycles with (slot cycle + 3) mod 4 = *j*, and
ingest writes avoid those cycles through a one-beat skid register. The first
beat is written with the output PID on bank 0's next free cycle.

The CAM key is the stream number and the PID. The lowest matching entry whose
key is valid and whose result word has been written gives the result word:
enable, PCR-PID flag, program and output PID. A miss or a disabled entry drops
the packet as unknown PID. A program at or above ``PROGRAMS_PER_LINK``, or not
configured, drops it as unconfigured. Enable and configuration are read during
the lookup.

A packet whose last beat is accepted in cycle *n* and that has not been
dropped is committed: it joins its program's queue in the first slot *k* with
*s*\ :sub:`k` >= *n* + 6 and can first be chosen in slot *k* + 1. Its
deadline is its arrival stamp plus its program's delay budget. A dropped
packet's slot is free again from cycle *n* + 6.

Slot schedule
~~~~~~~~~~~~~

Cycle *c* of slot *k* is cycle *s*\ :sub:`k` + *c*. In every slot each lane
works to this schedule, with the lane's own registers:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - 10, 11 of slot *k* - 1
     - the order of the heads within each group of four programs is formed
       from their deadlines and registered: the low 12 bits of each pair's
       difference in cycle 10, the high 12 bits in cycle 11
   * - 0
     - the heads are taken as they stand; a head is late when deadline -
       *S*\ :sub:`k` is negative; each group's earliest non-late head is
       marked by the registered order, and the late heads are registered;
       the committed packet is taken for the join, and its program's budget
       is read from the clock model's memory
   * - 1
     - the marked heads' deadlines are compared in pairs of groups, leaving
       three; the lowest-numbered program with a late head is registered
       for the drop; the committed packet's packet word is written; the low
       12 bits of its deadline are added; the clock model reads the
       program's state word
   * - 2
     - the three remaining heads are compared and the lane's offer is
       registered: the non-late head with the smallest key, key = deadline
       - *S*\ :sub:`k`, the lower program on a tie; the committed packet
       joins its queue with the high half of its deadline (link word of
       the old tail, or the head registers of an empty queue)
   * - 3
     - the offered head's packet word is read (arrival stamp, PCR flag)
   * - 4
     - the top compares the two offers and registers the decision; the
       registered late head is dropped (link word read); the elapsed time
       and the drift of the offered program are taken for the restamp
   * - 5
     - the dropped head's successor is loaded; its slot is free from cycle 6
   * - 6
     - the granted lane reads the granted head's link word
   * - 7
     - the granted head's successor is loaded; the register access of the
       slot reaches the lane's memories
   * - 9 to 20
     - beat *b* of the granted packet is read in cycle 9 + *b*; its slot is
       free from cycle 21
   * - 10
     - the clock-model update of the committed packet is written
   * - 11 to 22
     - the granted packet's PCR flag and restamp offset stand at the lane's
       port
   * - 13 to 24
     - beat *b* leaves on ``tx_*`` in cycle 13 + *b*

Because the join in cycle 2 and the removals in cycles 4 and 6 of one slot
are in a fixed order, and each removal reads the link word after the join has
written it, a packet that joins a program whose only packet is granted or
dropped in the same slot becomes the new head. The loop from the heads through
compare, grant and link read to the new heads ends in cycle 7. The heads then
stand until the join of the next slot's cycle 2, so cycles 10 and 11 order
them for it. That order needs no slot sample, because the keys of two heads
that are not late both lie in the lower half of the modulo range, and their
order is the sign of their deadlines' difference. Cycles 0 to 2 are left with
each head's lateness against *S*\ :sub:`k` and a pick by that order, and
only the winner's key is formed.

The clock model's memory is read for the budget in cycle 0 and for the state
word in cycle 1, serves the register access in cycle 7 and takes the
write-back in cycle 10. The memory test uses it only while the lane is held
in reset. A budget written by the access of slot *k* is therefore used from
the packet that joins in slot *k* + 1. The clock-model update of the
committed packet runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - 0
     - the committed packet's program, arrival, PCR and flags are registered
   * - 1
     - the state word (last PCR, last arrival) is read when the packet
       carries a PCR and count, after step 1 of section Program clock, is 1
       or 2
   * - 2
     - the low 12 bits of dP and dA are subtracted from the read data and
       registered with their borrows and the stored high halves
   * - 3
     - the high halves of dP and dA are subtracted
   * - 4
     - the sign of e, a flag for \|e\| >= 1024 and three times dA are
       registered, and the first partial remainder is loaded from the low ten
       bits of \|e\|
   * - 5 to 9
     - one radix-4 digit of \|m\| a cycle, with dA as the divisor; the
       range check of section Program clock is registered in cycle 5
   * - 10
     - count and drift are written, and the state word when the packet
       carries a PCR

Queues
~~~~~~

Each program has a queue in arrival order with head and tail registers and
the head's deadline and slot in flops. The descriptor memory holds two words
for each slot: the link word (next slot and its deadline) and the packet word
(arrival stamp, PCR flag). A link word is read only when the queue holds more
than one packet, and a packet word only for a head, so no word is read before
it is written.

Scheduling
~~~~~~~~~~

Each lane offers its earliest non-late head with key = deadline -
*S*\ :sub:`k`. ``rmx_sched`` grants the smaller key and link A on a tie. Link
B's offer is ignored while the registered isolation is 1. With no offer the
slot carries a null packet. The decision is registered in cycle 4 and the
first beat leaves *L* = 8 cycles after that register is loaded. In each lane
at most one late head is dropped in a slot, and a late head is never offered,
so a drop never takes a slot from a packet that can still be sent. Deadlines
within a queue rise with arrival for a fixed budget, so the head holds the
queue's earliest deadline.

Program clock
~~~~~~~~~~~~~

A packet updates its program's clock when it is committed, its CAM entry has
the PCR-PID flag set and it carries a PCR or a discontinuity indicator (byte
5, bit 7, with the adaptation field present and its length at least 1). The
PCR in linear form is pcr = (base mod 2\ :sup:`24`) x 300 + ext modulo
2\ :sup:`24`. Each program has a count (0 to 2) and a drift *d* in flops and a
state word in memory with the last PCR and the last arrival stamp.

1. A discontinuity indicator sets count to 0 and *d* to 0 first.
2. Count 0: a PCR loads the state word; count becomes 1.
3. Count 1 or 2: with dP = pcr - last PCR, dA = arrival - last arrival
   (unsigned, 0 to 2\ :sup:`24` - 1) and e = dP - dA (signed), the step is
   out of range when \|e\| x 2\ :sup:`14` >= dA in an unsigned compare.
   Out of range: load, count 1, *d* = 0.
   Otherwise m = trunc(e x 2\ :sup:`24` / dA) (toward zero, \|m\| < 1024);
   with count 1, *d* = m; with count 2, *d* = *d* + floor((m - *d*) / 4);
   count becomes 2, and the state word is loaded.

The drift used for a restamp is *d* when count is 2 and 0 otherwise. Reset,
isolation and memory test clear every count and drift. An update started in
slot *k* is used by decisions from slot *k* + 1 on, which is the first slot
in which its packet can be chosen.

Restamp
~~~~~~~

For the packet offered in slot *k*, with arrival stamp *a* and the drift
*d* taken in cycle 4::

   elapsed = S_k - a                        (24 bits)
   corr    = floor(elapsed * d / 2^24)      (elapsed unsigned, d signed)
   offset  = (elapsed + corr) mod 2^24
   q, r    = offset div 300, offset mod 300

The lane registers elapsed and *d* in cycle 4, forms the product in cycle 5,
the correction in cycle 6, the offset in cycle 7 and q in cycles 8 and 9,
and registers q and r in cycle 10, so they stand at its port from cycle 11
with beat 0. ``rmx_out`` adds them to the PCR in beat 0 (base in bytes 6 to
10, six reserved bits kept, extension in bytes 10 and 11) in cycle 12::

   x        = ext + r
   ext_out  = x - 300 when x >= 300, else x
   base_out = (base + q + (x >= 300)) mod 2^33

Only this add lies in the path of beat 0, so *L* does not depend on the lane.

Lateness and drops
~~~~~~~~~~~~~~~~~~

A head is late in slot *k* when deadline - *S*\ :sub:`k` is negative. Both
lanes and the reference model judge on the one sample *S*\ :sub:`k`, which the
top delivers to both lanes in the same cycle.

Isolation and domain B
----------------------

``b_isolate`` drives the clamps directly, from its pin, so every output of
``rmx_lane_b`` reads 0 in the cycle in which it rises. Its registered copy,
set by reset, drives all control: it resets link B's lane synchronously, makes
the scheduler ignore link B, and enters the APB error window. The outcomes on
the output link are in the interface document. The clamps are
``AND2x2_ASAP7_75t_R`` cells on the always-on side of the seam with the
isolate input inverted, instantiated in ``rmx_clamp`` and kept by name. The
UPF (``upf/oeta_rmx.upf``) states the domains and the isolation strategy that
these clamps implement.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and each passes a reset
synchronizer (``rmx_reset_sync``). The core reset's synchronizer has three
stages, so that even after a pulse with no ``clk`` edge in it the top's
registers stay in reset for three edges. The lanes take the reset two
registers later, and the top's registers that sample lane outputs must stay
in reset until those outputs are cleared. Every other flop resets synchronously,
because ASAP7 scan flops have no asynchronous reset. The time reference in
``rmx_time`` is the exception: it has no reset, so that a packet accepted as
soon as ``rx*_tready`` rises is stamped with the count of 19 cycles earlier,
from inside the reset. Its registers are unknown after power-up until
``time_count`` first changes. Register clock gates are open
while any reset of their registers is asserted, so every flop sees the reset.
The SRAM clock gates follow the chip enable alone, since the SRAMs have no
reset. Each
lane has its own synchronous reset: ``rst_n``'s for link A, and for link B
that or the registered isolation.

The APB bridge uses a four-phase request and acknowledge between ``pclk`` and
``clk``, each crossing through ``rmx_sync``. Each side sees the other's reset
only through ``rmx_sync`` on its own clock, because an asynchronously asserted
copy would reach the flops that it steers at different edges. ``rst_n``
first passes a reset synchronizer clocked by ``pclk``, which holds a short
pulse for a ``pclk`` cycle and is otherwise only the synchronous reset of the
request and its active flag. The APB side ends with PSLVERR every access
that was in progress at an edge where that synchronizer was asserted, judged
two cycles later from the synchronized copy. The held request is cleared by
the APB reset only once no request is up, and the held response is not
cleared by the core reset, so that neither side takes data that the other
side's reset is changing. That relies on two ``clk`` cycles being shorter
than a ``pclk`` cycle. After either reset, the ``clk`` side serves a new
request only once it has seen the request low, so no access is repeated.

Configuration and register access
---------------------------------

The ``clk`` side issues at most one register access a slot, in cycle 5 of a
slot, to the top's registers or to one lane's window. A lane registers it
at its entry in cycle 6, performs it in cycle 7 and returns read data in
cycle 9, at a fixed latency with no strobe. The CAM results and the program budgets are held in memory, guarded
by flops that reset clears (result written, program configured).

Memory test
-----------

Each lane has a March C- test (``rmx_mbist``) over its seven SRAMs, started
by a CTRL write. While it runs the lane is held in reset, ``rx*_tready`` is 0,
the lane offers nothing and its register window answers PSLVERR. The test
writes and reads all-zero and all-one words, ascending and descending, in all
seven memories at once, each to its own depth. It ends with done set and
failed set on any mismatch. The memories' contents are lost, so software
configures the lane again.

From release 1.1 each memory's compare register also sets its own bit of
the lane's MEMORY FAILS register, which the test's start and the lane's reset
clear, so production test can bin a part by SRAM. The register takes the
last word of the lane's window, where the clock space has no program, and
its read joins the window's read data one cycle after the access, as the
clock model's does. No port of either level changes. The change was made as
an ECO on the routed databases of 1.0, described under Release 1.1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - macro
     - per lane
     - use
   * - fakeram7_64x21
     - 1
     - CAM results
   * - fakeram7_128x64
     - 1
     - words 0 to 63: program budget; words 64 to 127: clock state (last PCR,
       last arrival)
   * - fakeram_256x64
     - 1
     - descriptors: word 2\ *s* link word, word 2\ *s* + 1 packet word
   * - fakeram_256x128
     - 4
     - packet buffer banks

All are single-port, without write mask, with read data valid in the cycle
after a read. Each sits behind an ``rmx_sram_*`` wrapper that multiplexes the
memory test onto its pins. The kit's models OR a write into the old word and
fakeram7_128x64 has none, so the project's models in ``sim/`` replace them.

Floorplan
---------

The outline is about twice as wide as tall at 54% utilization, counting cells
and macros over the core. ``rmx_lane_b`` takes the north-west block against
the north edge, under the VDD_B bumps. An always-on strip at least 10 um wide
between it and the west edge holds link B's pin registers and the
``rxb_tready`` clamp. Link A's ingest, CAM, clock model, APB and registers lie
in a south strip under the partition; link A's buffers stand in an east
column against the south edge in two facing pairs; the scheduler, clamps and
output stage fill the north-east corner. Buffer macros keep their pin edge
vertical and face the output stage.

The outline was fixed at RTL freeze: a core of 297.54 x 148.77 um (551 rows of
5,510 sites) inside a margin of two rows, for a die of 298.62 x 149.85 um. The
routed cells, taps and SRAMs of both levels, 24,014 um2 in run 017 (10,329
of cells, 199 of taps and 13,486 of SRAMs), fill 54.3% of the core's
44,265 um2. The die's 44,748 um2 lie within the 44,000 to 45,000 um2 that
the specification's limits give. The partition's outline stays 160.0 x
94.2 um.

Macro and pin placement
-----------------------

Every SRAM keeps its pins on a vertical edge, and the four buffer banks of
each lane stand in two pairs whose pin edges face each other across a 13 um
channel, so that each pair's 128-bit read data and write data share one
channel toward the output stage. The clock model's and the descriptor SRAMs
stand between the banks and the CAM's result SRAM, which is nearest the
ingest. Positions are the lower-left corners in the routed layouts.

.. figure:: pictures/rmx_lane_b_routed.png

   ``rmx_lane_b`` routed (run 028): the buffer banks in two facing pairs
   against the south edge, the clock model's and descriptor SRAMs west of
   them, the CAM's result SRAM in the north-west.

.. list-table:: SRAMs and the partition
   :header-rows: 1

   * - instance
     - macro
     - top (um)
     - partition (um)
   * - ``u_cam.u_result``
     - fakeram7_64x21, 5.5 x 11.2 um
     - 74.9, 2.5
     - 19.9, 80.5
   * - ``u_clock_model.u_state``
     - fakeram7_128x64, 16.7 x 21.6 um
     - 154.8, 2.5
     - 39.9, 24.1
   * - ``u_queue.u_descriptor``
     - fakeram_256x64, 16.7 x 42.0 um
     - 178.5, 2.5
     - 39.9, 49.7
   * - ``u_queue.g_bank[0]`` to ``[3]``
     - fakeram_256x128, 16.7 x 84.0 um
     - 199.2, 228.9, 249.6 and 279.4; all at 2.6
     - 60.6, 90.3, 111.0 and 140.7; all at 5.2
   * - ``u_lane_b``
     - ``rmx_lane_b``, 160.0 x 94.2 um
     - 12.6, 55.1
     -

In the top the SRAMs are link A's and stand against the south edge, and the
partition's top edge is flush with the core's. The pins follow the data flow:
link A's inputs on the south half of the west edge, the time count between
the links, link B's inputs above it and in front of the partition, the output
link on the east edge beside link A's buffers, and the APB, clocks, resets,
isolation and scan on the south edge. Signal pins are on M4 on the west and
east edges and on M5 on the south edge; the north edge has none.

.. list-table:: Pins of the top (positions in um from the south-west corner)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - groups
   * - west
     - 344
     - M4
     - ``rxa_*`` 2.0 to 47.1, ``time_count`` 47.1 to 63.0, ``rxb_*`` 63.1
       to 108.1
   * - east
     - 147
     - M4
     - ``tx_*`` 53.3 to 107.3
   * - south
     - 126
     - M5
     - APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``b_isolate``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Clocking
--------

``clk`` (1.000 ns) and ``pclk`` (10 ns) are asynchronous. There are no
generated or divided clocks. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``rmx_icg``; the clock tree stage of the 1.0 GHz grade sizes the register
gates up to ``ICGx2``, and the spare groups' gates stay ``ICGx1``. The CAM keys' gates take ``test_mode`` as their test enable and
every other gate ``scan_en`` (Release 1.2: power recovery). The modes are
``func``, ``func_b_off`` (``b_isolate`` held at 1) and ``shift`` (scan shift,
every clock 10 ns, ``test_mode`` at 1, ``b_isolate`` at 0). Shift mode
times ``scan_en`` as an input with its budget of 5.0 ns and 0 from the
registers' mean clock arrival of each clock, so its tree to every scan
enable and test enable is timed; the layout repairs that tree for hold at
global route.

Each level's tree is built after placement from BUFx12f and BUFx16f under a
BUFx24 root (LVT), on M4 to M7, with a skew bound of 25 ps and a slew bound
of 55 ps. The tree builder is given the resistance of M5 for clock wires (19
ohm/um against the platform's 51), since the tree's long wires run there.
SRAM clock pins, or from release 1.2 their clock gates, are left out of the
build, because the builder would give them a macro tree of their own, clocked
well ahead of the registers that load them. Each SRAM then gets a BUFx4f, or
its gate, beside its clock pin, driven from the net above its nearest
register leaf, so that it is clocked with those registers;
in the top it is driven from one level higher still, which cut the hold
buffers at lane A's SRAM inputs from 235 to 63 (run 016). That does not clock
the top's SRAMs ahead of its registers: their clock pins arrive 10.2 ps
before to 5.8 ps after the mean of the top's registers at SS. The partition's timing view carries the
latency of its own tree, and the top's tree is built against it.

.. list-table:: Clock trees of ``clk`` at SS, sign-off's figures for each level's own registers (run 021, release 1.1)
   :header-rows: 1

   * - level
     - tree buffers
     - latency
     - skew
     - port skew
     - slew (TT)
   * - ``rmx_lane_b``
     - 150
     - 178.3 ps
     - 16.1 ps
     - 7.6 ps
     - 39.7 ps
   * - ``oeta_rmx``
     - 262
     - 261.8 ps
     - 18.8 ps
     - 10.6 ps
     - 36.4 ps

The latency is the mean arrival of the level's registers and the skew their
spread, each level timed alone with its partition as a timing view. The port
skew is the spread of the port registers' arrival against their mean, which
the port budgets count from. 5% of the period is allowed, which is 50 ps at
1.000 ns (58.8 ps at 1.176 ns).

Across both levels, each partition register counted at the top's arrival on
the partition's clock pin plus its own latency inside, the 12,202 registers
arrive between 283.0 and 311.7 ps at SS, a skew of 28.6 ps, and between
166.4 and 192.0 ps at FF, 25.6 ps (``make check-skew-top``, run 021). That
check takes late arrivals with the constraints' 5% derate on estimated
wires, so its latencies lie above sign-off's. The partition's SRAM clock
pins arrive 7.9 to 15.5 ps after the registers' mean at SS, its registers
within 13.9 ps of each other.

Timing budgets
--------------

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, in every
mode. Cells and wires take a 5% derate on each side and the SRAMs 10%,
because their views are typical only. Sign-off requires a setup slack of at
least 20 ps at SS and a hold slack of at least 5 ps at FF in every mode, at
each level and in the project's flat timing.

Every port budget is an input or output delay from the mean clock arrival at
the registers, with a minimum of 0. The top keeps the requirement's absolute
budgets at either grade, so the time left inside the block, the period less
the budget and the setup uncertainty, shrinks with the period. The
partition's functional ports are registered on both sides and split the
period evenly, so their budget follows it.

.. list-table:: Port budgets and the time left inside at SS, ps
   :header-rows: 1

   * - ports
     - budget
     - left at 1.000 ns
     - left at 1.176 ns (release 1.4)
   * - ``rx*_tdata``, ``rx*_tkeep``, ``rx*_tid``, ``rx*_tlast``,
       ``rx*_tvalid``
     - 530
     - 435
     - 611
   * - ``time_count``
     - 470
     - 495
     - 671
   * - ``tx_*``, ``rx*_tready``
     - 470
     - 495
     - 671
   * - ``b_isolate`` (mode ``func``, through the clamps)
     - 300
     - 665
     - 841
   * - APB, on ``pclk`` (10 ns)
     - 5,000
     - 4,965
     - 4,965
   * - functional ports of ``rmx_lane_b``, each side
     - half the period: 500
     - 465
     - 553 (588 budget)

The minimum of 0 makes a port's hold check independent of the period, so
the hold budgets of the pin registers are those of release 1.4.

The chain ports carry the 5 ns shift budget in every mode. In the functional
modes ``scan_en`` is 0 and the chains carry no functional data, but the kit's
scan flops check their scan input whatever the enable holds, so ``scan_in``
at both levels and the partition's ``scan_out`` are timed there too. Their
setup multicycle is the number of core cycles that covers the 5 ns with a
period to spare, int(5,000 / period) + 1, and their hold multicycle is one
less: 6 and 5 at 1.000 ns, 5 and 4 at 1.176 ns. Five cycles at 1.000 ns
would leave nothing after the 5 ns, so every ``clk`` chain port would fail by
its uncertainty, wire and setup time. Six leave 965 ps. Shift mode times the
chain ports at its own 10 ns period. The crossings between ``clk`` and
``pclk`` and the release of both resets are bounded by one core period,
1.000 ns. No other multicycle path is taken inside ``clk``.

Power
-----

VDD is always on, VDD_B is switched, VSS is shared and joined in metal across
the seam. Each domain has M1 and M2 rails and straps up to M7; M8 and M9 form
the mesh under the bumps. The static drop limit is 0.4% in the partition and
2.0% at the top, 2.4% in all, which is the requirement's 3% at 1.25 times the
peak workload because static drop scales with current.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - straps (width, pitch of a supply and ground pair)
     - where
   * - M1, M2
     - rails on every row
     - both levels
   * - M5
     - 0.12 um, 1.8 um
     - both levels; over SRAMs 1.08 um, over the CAM's result SRAM 0.54 um
   * - M6
     - 0.288 um, 5.4 um
     - both levels; over SRAMs 2.7 um, over the CAM's result SRAM 0.9 um
   * - M7
     - 0.544 um, 10.8 um
     - both levels; the partition's pins; over link A's CAM result SRAM
       2.7 um
   * - M8, M9
     - 1.8 um, 5.714 um (seven pairs a bump pitch)
     - top; VDD_B and VSS over the partition, VDD and VSS elsewhere

Most of a row's drop lies in the via stacks from the rails to M5 and in the
few straps over each SRAM, whose current enters through its M4 pin bars, so
those are the dense layers. The CAM's result SRAM is 5.5 um wide, narrower
than the M7 pitch.

Bumps stand on a 40 um grid, supply and ground alternating like a
checkerboard. Bump columns stand 20 um inside the partition's west and east
edges (it is exactly four pitches wide) and rows 20 um above and below its
south edge, so every seam between VDD and VDD_B lies midway between two
columns or rows. The package gives every supply bump over the block's
northern part, above the seam, to VDD_B, so no such bump connects to VDD. The
always-on north-east corner is fed from the southern VDD bumps through M8 and
M9, and the three supply bumps above it connect to no metal of this block.
Under each bump column and row the supply strap of the mesh lies a quarter
pair west or south of its centre and the ground strap a quarter pair east or
north, so every bump sits on straps of its own net. Sign-off feeds each
supply at its bumps alone, at the points where the M9 straps of the bump's
net lie wholly under the pad, which is taken as 16 um across;
``flow/bumps.py`` writes the map and these points from the layout into
``signoff/oeta_rmx_bumps.toml``, and CI compares that file with the placed
layout.

.. list-table:: Bump map of the fixed outline
   :header-rows: 1

   * - net
     - bumps
   * - VDD
     - 4, on the southern row
   * - VDD_B
     - 4, over the partition
   * - VSS
     - 10
   * - none
     - 3 supply bumps of the switched rail over the north-east corner

The two meshes' VSS straps lie on the same tracks and stop at the
partition's halo; the grid script redraws each pair that meets across a seam
as one strap, while the VDD and VDD_B straps stay at least 2 um apart.

Test
----

Full scan with chains kept within each domain and each clock: eight ``clk``
chains in the always-on domain, one ``pclk`` chain and eight chains in domain
B, which leave through clamps. No chain ends on a synchronizer's first stage.
Flops are swapped for scan flops after the floorplan and stitched by location
after global placement. From release 1.2, with MEMORY FAILS in the RTL, the
``clk`` chains of the always-on domain hold 881 or 882 flops each (7,052),
the ``pclk`` chain 136, and domain B's chains 643 or 644 each (5,146). The
spare flops of release 1.3 take them to 894 or 895 (7,156), 138 and 650 or
651 (5,202).
Release 1.0 had 880 or 881 and 642 or 643; release 1.1's ECO added eight
flops to chain 5 of the top (889) and eight to chain 6 of the partition
(650, the top's chain 15).
These are the counts of releases 1.3 and 1.4. The registers that the 1.0 GHz
grade's cuts add change them, and that build's scan description gives its
own.

Release 1.1
-----------

Release 1.1 (commit 9bd097b) adds MEMORY FAILS (Memory test) as an ECO on
the routed databases of 1.0. Its ECO stage, patches and configurations stay
at that commit; from release 1.2 MEMORY FAILS is part of the RTL. The RTL and testbench of 1.0 stay frozen, so ``make``
still rebuilds 1.0's layouts byte for byte. The change is a patch in
``eco/``, which ``make`` applies to a copy under the build folder, and the
ECO stage (``flow/eco.tcl``) edits each level's 1.0 routed database, the
partition first. Each lane gains the same 37 cells.

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - fail bits and the read decode, scan flops
     - 8 ``SDFHx1``
   * - next state of the fail bits
     - 7 ``AOI21x1``
   * - clear at reset or test start, lane reset
     - ``INVx1``, ``OAI21x1``, ``NAND2x1``
   * - decode of the window's last word
     - ``OR5x1``, ``OR4x1``, ``NAND3x1``, ``NOR3x1``
   * - read data into the window's read register
     - ``OR2x2`` and 7 each of ``NOR2x1`` and ``OR2x2``

The gates take their inputs from the existing flops' inverted outputs. The
only start pins whose connection changes are the D inputs of the seven
read-data flops, which move to the new OR gates, and the scan input of the
flop that follows the new flops in their chain. The new flops are named as the patched RTL's
synthesis names them, and each takes the clock and scan enable nets of the
flop beside it.

The stage takes the fill out, holds every start cell in place and starts
each new cell at the mean position of the existing cells on its nets; the
legalizer then moves only new cells into free sites. The new flops join the
``clk`` chain whose flop lies nearest to them, in order of distance. The
global route follows the edits in an incremental session, and the detailed
route wires the nets that the edits touched and keeps every other wire. The
stage then times the layout on extracted wires. Slew, load and fanout are
repaired on the nets that the edits touched, with every other net held,
which buffered the lane's fail bits on their way across lane A (36 buffers at
the top, one in the partition). Setup and hold would be repaired only where
they fell under 5 ps and 8 ps; neither did at either level, and no start
cell was resized or moved. Fill, extraction and views follow as for 1.0.
The partition's abstract is the same as 1.0's, so the top's ECO reads the
partition's new timing views with the old abstract.

Each level has its own sign-off configuration (``rmx_lane_b_eco`` and
``oeta_rmx_eco``) with the same locked limits, a ``[frozen]`` table that
keeps ports, pins, pin order, outline and placement from the 1.0 routed
database, and goals: at most 90 cells added (twice the 45 planned, 37 cells
and up to 8 repair buffers), none moved or removed, and setup at SS and hold
at FF no more than 5 ps below 1.0's. The estimate took the fail bits to sit
near the window's read register; they sit beside their SRAMs' compare
registers instead, so at the top their wires to the read register needed
the 36 buffers, and 73 cells were added.

Release 1.2: power recovery
---------------------------

Release 1.2 lowers the slice's power at the peak workload by at least 10%,
because the edge chip carries four slices. Clock, outline, ports, pin order,
function, modes, test structure and workload are those of release 1.1. It is
a new base: MEMORY FAILS is part of the RTL and testbench, and both levels
are synthesized and laid out again. Releases 1.0 and 1.1 are rebuilt from
their commits.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on release 1.1's routed layouts (run 024) gives
75.68 mW for the top with the partition and 35.91 mW for the partition, at
the typical corner on the workload run. Its groups:

.. list-table:: Release 1.1 by sign-off's power groups, mW (run 024)
   :header-rows: 1

   * - group
     - ``oeta_rmx`` without the partition
     - ``rmx_lane_b``
   * - SRAMs: fixed power of the limits
     - 12.40
     - 12.40
   * - SRAMs: clock and pin energy of their views
     - 16.94
     - 16.96
   * - clock tree
     - 3.04
     - 1.74
   * - registers
     - 6.15
     - 4.13
   * - other logic
     - 1.24
     - 0.69
   * - total
     - 39.77
     - 35.91

The plan's first estimate took the SRAMs' 24.8 mW of fixed power as all that
the memories draw. Their views also charge 1.345 pJ on each edge of the clock
pin, whether the chip enable is high or not, which is 2.29 mW a macro at
850 MHz and 32.0 mW for the fourteen: 42% of the slice. The logic outside the
SRAMs is 17.0 mW (10.4 at the top, 6.6 in the partition). A 7.7 mW cut out of
logic alone would be 45% of it, which no gating of registers reaches.

Sign-off takes its activity from the whole workload run of the testbench,
configuration included, so the figures here are averages over that run. On
it the SRAMs are enabled in few cycles, as the simulation of the RTL counts
them:

.. list-table:: Cycles with the chip enable high, workload run
   :header-rows: 1

   * - SRAM
     - lane A
     - lane B
   * - CAM results
     - 2.3%
     - 2.6%
   * - clock state
     - 1.7%
     - 2.1%
   * - descriptors
     - 5.6%
     - 6.8%
   * - each buffer bank
     - 8.1%
     - 10.5%

Means
~~~~~

.. list-table:: Means, the part that each removes, expected saving in mW
   :header-rows: 1

   * - means
     - removes
     - top's own part
     - partition
   * - SRAM clock gates, enabled by the chip enable
     - clock-pin energy of the SRAMs in idle cycles
     - 15.1
     - 14.8
   * - register clock gates
     - clock-pin energy of registers that hold, and their tree leaves
     - 2.4
     - 1.7
   * - placement of lane A's units by data flow
     - placement buffers on lane A's long paths
     - 0.2
     - none
   * - scan chain order
     - hold buffers on scan paths
     - under 0.05
     - under 0.05
   * - sum
     -
     - 17.7
     - 16.5
   * - needed
     -
     - 7.7 with the partition's
     - 3.6

The goals are 68.0 and 32.3 mW, 7.7 and 3.6 mW below release 1.1. The sum
exceeds that several times over, and the SRAM gates alone meet it. Every
figure of the table is an estimate: the SRAM rows rest on the SRAM views,
and the register rows take each flop's share of the sequential group (0.86
uW at the top, 0.80 in the partition) as what a closed gate saves, which is
an upper bound, since it includes data switching and leaves out the gates'
own clock power. Without the SRAM views' clock energy the means would save
about 4.4 mW, 6% of release 1.1's figure, which does not reach the goal. The
release therefore meets its power goals as sign-off measures them, with the
SRAM views as they stand. Data gating of pipelines and
compare trees is not used. The breakdown shows 1.24 and 0.69 mW in all the
logic outside registers, so data gating would save tenths of a milliwatt at
the cost of an extra gate in every path that it guards.

In the run's measurement window, where both links are at line rate and every
slot is filled, the duty is higher (the CAM results about 8%, each bank
about 25%), and the SRAM gates save about 13 mW a lane there.

The saving of the SRAM gates rests on the SRAM views, which are estimates:
they state the same clock energy whether the macro is enabled or not. A macro
that draws little on its clock while deselected would make the saving
smaller on silicon than in these figures.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each ``rmx_sram_*`` wrapper clocks its macro through an ``rmx_icg`` whose
enable is the macro's chip enable after the memory test's multiplexer, so the
macro sees a clock edge exactly in the cycles in which it reads or writes,
under the function or under the memory test. A macro does nothing on an edge
with its chip enable low, and its read data holds, so the gate changes no
cycle's behavior. The wrapper takes ``scan_en`` as the gate's test enable.

The macros have no reset. The lane reset keeps every chip enable low except
the memory test's, so the gates stay shut during a reset and open for every
access of the test. The models of the SRAMs in ``sim/`` report a clock edge
with the chip enable low as an error, so a gate that stays open is seen in
simulation; simulations of scan shift, in which ``scan_en`` opens the gates,
turn that report off.

The SRAM gates are kept out of the tree build, as the SRAM clock pins were,
and each takes the place of its SRAM's clock buffer. The arrival at each
SRAM clock pin is reported against release 1.1's (from 10.2 ps before to 5.8
ps after the registers' mean at the top, 7.9 to 15.5 ps after in the
partition), with the hold buffers at SRAM inputs (63 at the top in release
1.1). The smallest gate, as the RTL has it, drove a macro's clock pin with a
385 ps edge, so the layout gives the SRAM gates the strength of the buffer
that they replace (``ICGx4``). At the buffer's tree level the partition's
SRAMs then arrived 18 to 25 ps after its registers and their write data took
about 250 hold buffers, so each SRAM gate hangs one level higher than the
buffer did. The chip enable is timed to the gate's clock pin.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

A register group gets a gate when it loads at most once a slot, a packet,
an access or a configuration write. Its enable is the group's load condition
as written in the RTL, ORed with every synchronous reset of its registers, so
the gate is open in exactly the cycles in which a register of the group can
take a new value, and each register keeps its cycle behavior. A register
drops its hold branch behind the gate only where its own load condition,
ORed with its own resets, equals the gate's enable; its hold multiplexer then
goes. Where the registers of a group load under different conditions (the 24
configured flags, the 64 result written flags, the head and tail of a
program), each keeps its hold branch, or the group is split into gates whose
enables match their registers. Groups that load
every cycle (pin registers, the beat pipelines, the CAM's match pipeline) and
those whose only exact enable would need a compare of the next value stay
ungated. In the table *c* is the lane's slot cycle and *r* the lane reset.

.. list-table:: Gated register groups, each lane and the top
   :header-rows: 1
   :widths: 16 40 8 36

   * - unit
     - registers
     - flops
     - gate enable besides the reset
   * - ingest
     - header fields and the held beat 0
     - 186
     - a valid first beat
   * - ingest
     - packet information (arrival, PCR)
     - 50
     - a valid beat 11
   * - ingest
     - skid beat
     - 132
     - skid write
   * - ingest
     - commit fields, not the valid
     - 64
     - a decision without a drop
   * - CAM
     - lookup result
     - 24
     - result read valid
   * - CAM
     - result written flags
     - 64
     - a configuration write of a result
   * - clock model
     - update fields
     - 57
     - *c* = 0
   * - clock model
     - base count and drift
     - 13
     - *c* = 2
   * - clock model
     - PCR and arrival steps
     - 48
     - *c* = 2 or 3 with state needed
   * - clock model
     - triple drift
     - 13
     - *c* = 3
   * - clock model
     - error, divisor
     - 75
     - *c* = 4
   * - clock model
     - count and drift estimate of each program, 24 gates
     - 24 x 13
     - *c* = 10 with an update of that program
   * - clock model
     - configured flags
     - 24
     - a configuration write of a program
   * - queue
     - allocation result
     - 16
     - an allocation request
   * - queue
     - join fields
     - 39
     - *c* = 0
   * - queue
     - join deadline
     - 24
     - *c* = 1 with a join
   * - queue
     - drop fields
     - 14
     - *c* = 4
   * - queue
     - grant fields and base
     - 23
     - *c* = 6 or 7
   * - queue
     - head and tail of each program, 24 gates
     - 24 x 39
     - a join, drop or grant of that program
   * - queue
     - read slot and base
     - 15
     - *c* = 8 with a grant
   * - lane select
     - offer
     - 31
     - *c* = 2
   * - lane select
     - elapsed time, restamp drift and PCR
     - 36
     - packet word valid
   * - lane select
     - PCR valid, offset
     - 26
     - *c* = 10
   * - registers
     - each of the 15 counters, 15 gates
     - 15 x 32
     - its clear or its count event
   * - registers
     - configuration access of each lane, 2 gates
     - 2 x 41
     - an access issued to that lane's window
   * - registers
     - read data and response
     - 65
     - an access issued, a response finished
   * - time count
     - slot sample
     - 24
     - slot count 9

Each lane has 94 gates over 2,222 flops and the top's units 20 over 651. A
program's head slot and deadline have a gate of their own, which opens
exactly when they load; its valid flag and tail stay behind the program's
list gate with their hold branch. The result written and configured flags
keep theirs. On the workload the lane's gates are open in 0.02% to 17% of cycles.
With 0.86 uW (top) and 0.80 uW (partition) saved for each flop in each closed
cycle, the expected saving is 1.86 mW in lane A, 1.73 mW in lane B and 0.55
mW in the top's units. The APB bridge's command and acknowledge registers on
the ``clk`` side stay ungated, because their hold multiplexer is the
qualifier that the crossing from ``pclk`` is built on. Ten more groups of the
lane (free map, the restamp chain, the memory test) load every cycle as
written but change only at known slot cycles; they would need a narrower
enable than their load condition, proved by an assertion, and are left for
a later release.

Rules for every gate
~~~~~~~~~~~~~~~~~~~~

- A gate is ``rmx_icg`` (``ICGx1_ASAP7_75t_R``), a latch on the clock's low
  phase followed by an AND, so its enable is sampled before the rising edge
  and cannot glitch the gated clock.
- A gate is open whenever any synchronous reset of its registers is asserted.
  In a lane that is the lane reset (domain reset or memory test busy), so the
  memory test clears every register that the lane reset clears, as before;
  at the top it is each register's own reset, the core reset or the
  ``clk`` side's copy of ``presetn``. After domain B's power returns its lane
  is in reset from the registered isolation, so every gate of the lane is
  open and every register is cleared, exactly as without gates.
- New gates take ``scan_en`` as their test enable. In shift every gate is
  open and each chain shifts on every cycle. In capture (``scan_en`` at 0)
  the gates follow the function, so a gated register captures only when its
  enable is true, and ATPG sees the enable logic. ``test_mode`` keeps its
  function in the interface: the CAM's key gates keep it as their test
  enable, and no new gate takes it.
- A gate stays inside one domain and one clock. Its enable is made from
  registers of the same clock and domain, and no enable crosses a clamp, the
  seam or the APB crossing. Every functional port of the partition is a
  register on both sides, so a lane's enables, its lane reset included, come
  from the lane's own entry registers, and the top's counters of link B's
  events count from the top's registers of those events, after the clamps.
  The APB bridge's ``pclk`` side has no gate.
- The enable path is timed to the gate's own clock pin, which is earlier than
  its registers' clock pins by the gate's delay and the leaves below it.

Clock tree
~~~~~~~~~~

The tree is built through the gates. Each register gate is placed by its
registers, and the tree builder balances the leaves behind it with the free
leaves. Where a gate's registers spread over more than one placement
neighborhood, the gate is cloned, one copy for each group of registers by
location, each copy with the same enable. The SRAM gates take the place of
the SRAM clock buffers of release 1.1: each stands beside its macro's clock
pin and is driven from the net above the nearest register leaf (one level
higher at the top), so that the macro stays clocked with the registers that
load it. Skew is reported by the project's check with the gates in.

Gated leaves arrive a little apart from free ones, so more paths between
them need hold delay than in release 1.1. Hold repair may therefore use the
kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the flow otherwise
bars with every ``xp`` cell: each gives about twice a small buffer's delay
in less area, which took the partition from 1,192 to 990 hold buffers at the
tree.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

Macros, pins, outline and the partition stay where release 1.1 has them.
Lane A's logic lies in the south strip, 200 um from the CAM's result SRAM in
the west to the buffer banks in the east. The plan was to give lane A's
units placement regions in the order of the data flow, so that its long
paths, and the placement buffers on them, would shorten. Run 025 judged that
at placement against the same RTL placed without it: the timing-driven
placement already puts each unit by its SRAMs in data-flow order, and every
region tried (soft regions for each unit, the CAM fenced by its SRAM, the
plan's order as fences) gave more placement buffers and worse setup. The
placement buffers sit mostly on short nets and on paths with slack to spare,
not on long ones. No region is kept, and the floorplan of neither level
changes.

Scan
~~~~

The gated registers stay scan flops on the same chains. The chains are still
stitched by location after global placement. Each chain's strip is cut into
columns about 5 um wide, which the chain climbs and descends in turn, and
flops behind one gate follow each other within a row, so that successive
flops of a chain mostly hang on the same clock leaf, where a scan path needs
no hold buffer (run 025). Chain counts per
domain and clock are unchanged.

Release 1.3: spare cells and a metal-programmable revision
-----------------------------------------------------------

Release 1.3 prepares the block for a change after its base layers are made.
Both levels gain spare cells, ``rmx_lane_b`` gains four spare outputs and
four spare inputs, and the revision byte of ID is drawn from tie cells that a
metal change can swap. Clock, outline, top ports, top pin order, function,
modes, test structure and workload are those of release 1.2 (commit
5132733), and both levels are synthesized and laid out again. Releases 1.0
to 1.2 are rebuilt from their commits. The spare mix is sized from the one
change that this block has needed after layout: release 1.1's MEMORY FAILS
took 37 cells a lane in one place, 8 of them flops, mostly AOI21, NOR2, OR2
and three-input gates.

Spare groups
~~~~~~~~~~~~

Every group holds the same 21 cells, all RVT, the flavor of 87% of each
level's routed cells in release 1.2. The kit has no delay cell at x1, so the
group takes the smallest of the delay cells that hold repair already uses.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - ``INVx1``
     - 2
     - 0.087
   * - ``BUFx2``
     - 2
     - 0.146
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.350
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 0.466
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - 0.321
   * - ``XOR2x2``, ``AO22x1``
     - 1 each
     - 0.292
   * - ``HB1xp67`` (delay)
     - 1
     - 0.058
   * - ``SDFHx1`` (scan flop)
     - 2
     - 0.729
   * - ``ICGx1`` (clock gate)
     - 1
     - 0.262
   * - ``TIELOx1`` (tie)
     - 1
     - 0.044
   * - group
     - 21
     - 2.755

Groups are named ``spare_top_<n>`` and ``spare_lane_b_<n>``, and the top's
pclk group ``spare_pclk_0``. A group's cells are ``<group>_<kind>_<i>``
(for example ``spare_top_12_nand2_1`` or ``spare_lane_b_3_flop_0``), its
clock gate ``<group>_gate`` and its tie cell ``<group>_tie``. Its nets are
``<group>_low`` (tie output), ``<group>_gclk`` (gated clock) and
``<group>_q_<i>`` (flop outputs). The check takes each group's domain and
clock from its connections, not from its name.

Ties and gates
~~~~~~~~~~~~~~

Every input of a combinational spare and the D input of each spare flop is
tied to the group's tie cell, and every combinational output is left open.
The group's flops are clocked from the domain's core clock through the
group's own clock gate. The gate's enable is the domain's reset, its test
enable is ``scan_en``, and its clock input hangs on the tree like every
other gate's. A spare flop therefore clears at every reset, as every other
flop does, sits in the balanced tree and draws no clock power in function.
It shifts with its domain's chains, since ``scan_en`` opens the gate, and
holds its data at capture, when the gate is closed unless reset is
asserted.

The reset reaches the gates through a buffer that the RTL instantiates for
the purpose, because synthesis renames the reset nets. Each buffer is an
``rmx_spare_enable`` instance kept through synthesis, with its output open in
the RTL. The layout connects each gate's enable to that output.

.. list-table:: Spare gate enables
   :header-rows: 1

   * - level and clock
     - instance
     - enable
   * - ``oeta_rmx``, ``clk``
     - ``u_spare_enable``
     - ``reset``, the core reset from ``u_reset_sync``
   * - ``oeta_rmx``, ``pclk``
     - ``u_apb.u_spare_enable``
     - ``apb_reset``, from ``u_reset_sync_apb``
   * - ``rmx_lane_b``, ``clk``
     - ``u_spare_enable``
     - the port ``rst``, domain B's reset

Every enable is active high, so a gate is open while its domain is in reset.
The partition's gates take domain B's reset (the core reset or the registered
isolation), not the lane's internal reset that the memory test also asserts,
so a fix in the memory test can load a spare flop while the test runs.

The spare flops join the scan chains of their domain and clock when the
chains are stitched by location, so the ``pclk`` group's flops lie in the
``pclk`` chain. Chain lengths therefore grow by the spare flops of each
domain and clock.

The combinational spares and the tie cells are dont_touch in the layout.
The spare flops and clock gates are not, because the tree builder must
reconnect their clock pins and repair may buffer ``scan_en`` ahead of them.
The enable buffers are dont_touch from placement on, since timing-driven
placement would remove them while they have no load, and repair may buffer
their outputs. The revision cells and their nets are dont_touch from the
floorplan on.

Grid
~~~~

Groups lie on a diamond lattice over each domain's standard-cell area: rows
of groups 26 um apart, groups 52 um apart along a row, and every other row
shifted by 26 um, so that no place lies more than 26 um from a lattice point.
The first row is 13 um above the core's south edge at the top and 6.5 um in
the partition, and the first point of a row 13 um from the core's west edge.
A point that falls on a macro, in a macro's halo, within 3 um of the core's
edge or, at the top, on the partition moves to the nearest free place.
Points that then lie within 8 um of an earlier one are merged. Where macros
and edges break the lattice, groups are added until every standard cell of
the domain lies within 27 um of a group, and every free place within 6 um of
a cell within 29 um. Each goes to the nearest free place to the median of
what is out of reach around the farthest cell or place. A cell that global
placement leaves over a macro counts from beside the macro's halo, where
legalization will take it. The check's limit is 30 um. The margins cover
the cells that repair adds later, mostly beside existing ones, and a group's
cells spreading in legalization: with 26 um for cells alone, repair buffers
at the core's edges ended 32 um from a group at both levels. Distance is measured along x plus y between cell origins
and a group's mean position, since an ECO wire runs on M2 and M3. A 30 um
wire adds about 15 ps at SS, and the x1 spare that drives it about as much
again (an estimate, which the metal-only trial of release 1.3 times).

Where changes are likeliest the grid is denser, so that at least four groups
lie within 30 um of the register block, of each lane's configuration window
(the ``cfg_*_entry``, ``access_*`` and ``cfg_rdata`` registers) and memory
test (``u_mbist``), of the scheduler (its decision and grant registers,
since its slot counter lies apart) and of the output stage (``u_out``). Each
unit's position is the mean position of those registers, moved to the
nearest free place where it falls on a macro. Where fewer than four groups
lie within 26 um of a unit, groups are added at the nearest free places to
points 12, 18 and then 24 um from it in eight directions, each kept only
within 26 um of the unit and 8 um from other groups. One group with its flops and gate
on ``pclk`` lies at the nearest free place to the APB unit's ``pclk``
registers. Domain B's groups are cells of ``rmx_lane_b`` on VDD_B, and the
top's are on VDD, the west strip and the seam included.

.. list-table:: Spares as built (run 028)
   :header-rows: 1

   * - level
     - lattice
     - fill
     - denser areas
     - pclk
     - groups
     - cells
     - area (um2)
   * - ``oeta_rmx``
     - 30
     - 12
     - 10
     - 1
     - 53
     - 1,113
     - 146.0
   * - ``rmx_lane_b``
     - 12
     - 14
     - 2
     - 0
     - 28
     - 588
     - 77.2

With the crossings and revision cells, the spares take the utilization at
the frozen outline from 53.7% to about 54.2%.

Spares are inserted by the placement stage after global placement and
before the chains are stitched, then legalized with the rest. They are placed
exactly once per build and never removed or moved to pass a check.

Spare crossings
~~~~~~~~~~~~~~~

A metal-only change can add no port to ``rmx_lane_b``, so four spare outputs
and four spare inputs are reserved now.

.. list-table:: Spare ports of ``rmx_lane_b``
   :header-rows: 1

   * - port
     - direction
     - in the partition
     - at the top
   * - ``spare_out[3:0]``
     - output
     - driven by a tie-low cell
     - passes bit *i* of ``u_clamp_spare``, whose output ends open
   * - ``spare_in[3:0]``
     - input
     - ends open
     - driven by a tie-low cell

The clamp ``u_clamp_spare`` is an ``rmx_clamp`` like every other clamp of the
partition's outputs, so the isolation strategy and the unclamped-net check
cover the spare outputs with the rest. The ports stand on the partition's
south edge between 5 and 35 um from its west corner, west of the buffers,
where logic lies on both sides of the seam. They take the same budget as
every other functional port (half the period on each side, 588 ps at
1.176 ns and 500 ps at 1.000 ns, registered on both sides), which a fix
across them must keep.

Revision cells
~~~~~~~~~~~~~~

ID reads 0x524D58 and the revision byte. Each of the eight revision bits
comes from a pair of tie cells, ``u_regs.g_revision[i].u_high``
(``TIEHIx1``) and ``u_regs.g_revision[i].u_low`` (``TIELOx1``), on the nets
``u_regs.revision_high[i]`` and ``u_regs.revision_low[i]``. The read data
takes each bit from the net of the cell that gives 0x01 (``revision_high[0]``
and ``revision_low[1]`` to ``[7]``), and the other net has no load. The RTL
marks all sixteen instances and the nets keep, so that synthesis neither
removes the unused half nor folds the bit into the read path. The floorplan
places the pairs side by side, one pair a row from 28 um above the core's
south edge and 66 um from its west edge, where the register block lies, and
fixes them. A metal change moves the net from one cell of the pair to
the other. The revision byte reads 0x01 in release 1.3, as in every release
so far, so the testbench is unchanged.

Using the spares
~~~~~~~~~~~~~~~~

A later fix is made in metal only, in the layers above the cells.

* A gate: a combinational spare's input is disconnected from the tie net and
  connected to the signals, and its output to the load.
* A flop with a load enable: the group's gate enable becomes the OR of the
  reset and the load enable (a ``NOR2`` and an ``INV`` of the group), and the
  flop's D takes the data gated low by the reset (an ``INV`` and a ``NOR2``),
  so that the flop still clears at every reset, whatever its data source
  holds then. The flop stays in its chain. Both flops of a group share its
  gate, so flops with different load enables come from different groups.
* A signal out of domain B: inside the partition, ``spare_out[i]``'s tie-low
  is disconnected and a register's output drives the port. At the top, the
  open output of ``u_clamp_spare`` bit *i* drives the load, which is a
  register too, so the signal stays clamped while domain B is off and meets
  the port budgets.
* A signal into domain B: at the top, the tie-low of ``spare_in[i]`` is
  disconnected and a register's output drives the port. Inside the
  partition, the port's open net is connected to a register.
* A revision bit: the read data's connection moves from one tie cell of the
  pair to the other, in metal.

The change that sized the mix, release 1.1's MEMORY FAILS, would take 8
flops (four groups' flops, four load enables), 7 ``AOI21``, 15 ``NOR2`` and
9 ``INV`` (its ``OR2`` built as ``NOR2`` and ``INV``) and a few three-input
gates a lane. Its cells sit by the compare registers of the lane's seven
SRAMs, over the whole length of the lane, and the lattice puts a group within
26 um of each of them: lane A's stretch holds about 16 groups and lane B
about 12, more than the change needs. A replay of that change on the spares
has not been made, and the fit rests on this count.

Checks
~~~~~~

A project check reads each level's netlist and DEF after every layout stage
and in ``make checks``. It reports the spares by kind and domain, the largest
distance from a standard cell to the nearest group of its domain (at most
30 um), and the groups within 30 um of each named unit (at least four in the
denser areas, and the pclk group by the APB unit). It confirms that every
spare input is tied to its group's tie cell, that no spare output is loaded
except a spare flop's output by the next scan input, that every spare flop
is clocked through its group's gate whose enable traces back to the
domain's reset and whose test enable is ``scan_en``, that each revision pair
is present, side by side, with its net driven by the pair and reaching the
read data, and that the spare crossings are tied and clamped. It must fail on
a layout with one area's groups removed, on a spare output loaded and on a
revision bit folded to a constant.

The hand-off gains a spare table (instance, kind, domain, location, group)
and a table of the revision cells, both written from the routed DEF by
committed scripts.

Cost and targets
~~~~~~~~~~~~~~~~

Power, cell area and margins are those of release 1.2 plus what the spares
add. Release 1.2 measured 39.64 mW for the top with the partition and
18.64 mW for the partition (run 026). The spares add their leakage and their
gates' clock inputs, about 0.8 uW each at TT, with the tree's wire to them:
about 0.1 mW over both levels. The goals are at most 40.0 mW and 18.9 mW,
and cell area at most release 1.2's (6,085.9 and 4,016.2 um2) plus the
spares, crossings and revision cells as built: 21
cells and 2.755 um2 a group, 0.525 um2 for the crossings at the top and
0.175 um2 in the partition, 0.70 um2 for the revision cells and 0.073 um2
for each enable buffer. With the groups as built that is 147.4 um2 at the
top and 77.4 um2 in the partition, so the goals are 6,233.32 um2 and
4,093.61 um2. Cell area stays at most 6,238 um2 at the top and 4,117 um2 in
the partition whatever the count. Setup at SS keeps 20 ps and hold at FF 5 ps in
every mode, at each level and flat.

Hold buffers
~~~~~~~~~~~~

The top's hold buffers rose from 1,272 in release 1.1 to 2,094 in release
1.2 with the clock gates. Read by cause at FF on release 1.2's routed top
(``make hold-causes``), 1,489 of them sat on scan hops and 449 on paths from
input ports. Gated leaves were not late: at the tree, the gated registers
arrived 2 ps before the free ones on average. SRAMs caused 3. A scan hop
has about 35 ps from clock to QN and needs a buffer wherever its two flops'
clocks part by more than about 5 ps, which a hop between two gates' branches,
or between a gate's branch and a free leaf, mostly does. Three changes to
the tree (a tighter skew bound, no timing-driven tree, larger register
gates) each added hold buffers.

The chains are therefore stitched by gate. Within each strip the flops
behind one clock gate form a group that the chain takes whole, walked in
5 um columns of its own from the corner nearest the chain's path, and the
groups, at their centres, and the free flops follow the columns of release
1.2. On release 1.2's RTL this took the top's routed hold buffers from 2,094
to 1,160 for 17% more scan wire and no more routing overflow. In the
partition, the SRAM gates hang two levels above their leaf, as at the top,
since one level left the SRAMs about 8 ps behind the registers that write
them (381 hold buffers at the tree, against 261). Run 028 gives the counts
by cause before and after.

Release 1.4: a metal-only functional change
-------------------------------------------

Release 1.4 changes the function of release 1.3's layouts in metal only. The
base layers of both levels, their cells and their placement stay those of
release 1.3 (commit b4ce4f0), and the change rewires spare cells and
revision cells that release 1.3 placed. Its RTL is release 1.3's with a
patch in ``eco/``, its layouts are release 1.3's routed databases with one
ECO stage a level, and ports, pins, pin order, outline, clock tree, scan
chains and modes are unchanged.

Release 1.4 is commit 198357b (run 031) and is the 850 MHz grade. Its ECO
stage, patches and ECO sign-off configurations belong to that commit, and
``make eco`` there builds its layouts under ``build/eco/``. From release 1.5
its change is part of ``rtl/`` and its testbench and model are ``tb/``,
which is the locked testbench.

Function
~~~~~~~~

* Transport error indicator. Ingest drops a packet whose first beat has
  bit 7 of header byte 1 set (``rx_data[15]``) exactly as it drops one with
  a wrong sync byte, and counts it once under framing error. The term joins
  the first beat's sync check, so the drop, the counter and the freed slot
  follow the existing path. ``rmx_lane`` is one module, so lane A at the top
  and lane B in ``rmx_lane_b`` both change.
* STATUS[1], link B power lost. A register in ``rmx_regs``, on ``clk`` and
  always on, takes the registered isolation ORed with its own value, and a
  write with CTRL[2] set clears it unless the registered isolation is 1 in
  the issue cycle. Its clear is decoded like the memory test's start, from
  the access issue, the write, the top register space, word 2 and write
  data bit 2. Its read joins bit 1 of the top read data, inside the top
  space, read and reset terms that load the read data register, so that
  lane words at offset 0x0C read as before.
* Revision 0x02: bits 0 and 1 move within their pairs.

Interface, section Link B power lost, gives the register and the software
sequence. No part of the change crosses domain B's edge, so the spare
crossings stay unused.

ECO
~~~

Each level's ECO stage reads release 1.3's routed database as ``make``
builds it, finds the nets that the change joins in the netlist, and
connects spare cells of the nearest groups of the right domain. It reroutes
only the changed nets, every other wire held, and writes the netlist, DEF,
GDS and views. No cell is added, removed, moved or resized. A term that
synthesis merged away is rebuilt from spares.

The indicator's term costs about 60 ps at SS in spare gates and up to
30 um of wire, so its insertion point needs about 80 ps of slack at the top
and 95 ps in the partition, whose paths read up to 15 ps slower in flat
timing. Release 1.3's framing-error registers (``u_ingest.packet_bad`` and
``u_ingest.error_1``) have 442.6 and 491.1 ps in lane A and 413.8 and
450.5 ps in lane B at SS on sign-off's parasitics (run 028), so the term is
combinational and the indicator needs no register of its own.

The sticky bit is one spare flop from a ``clk`` group within 30 um of the
register block, never the ``pclk`` group. Its group's gate enable becomes
the OR of the domain reset, the registered isolation and the clear, and its
D takes the set, clear and hold terms. Its scan connections and clock stay
as built, so the chains and the scan description are unchanged. The other
flop of the group shares the wider enable and still loads its tied-low D.

A spare whose drive is too weak for its wire is helped by a spare buffer,
and hold is fixed from spare delay cells and buffers. The top's ECO is timed
with the partition's ECO views, and the partition's pins and abstract stay
those of release 1.3.

Checks and targets
~~~~~~~~~~~~~~~~~~

Both levels keep release 1.3's margins: setup slack at SS at least 20 ps
and hold slack at FF at least 5 ps in every mode, at each level and flat,
power at most 40.0 and 18.9 mW on the patched testbench's workload, and
cell area at most release 1.3's (6,212.0 and 4,069.3 um2), since no cell is
added. Sign-off has an ECO configuration for each level whose frozen start
is release 1.3's routed DEF, keeping the base layers, ports, pins, pin order
and outline.

The testbench patch clears bit 7 of byte 1 in every packet it builds, with
the same random draw, so that the workload and its activity stay as they
are, and adds indicator packets on both links, STATUS[1] and CTRL[2] cases
and ID 0x524D5802. The project's checks take the testbench, the model and
the expected revision as parameters: release 1.3's layouts run with the
locked ones and 0x01, the ECO's with the patched ones and 0x02. The
top-level testbench sees the issue cycle of a CTRL write only within the
APB crossing's window, so a unit testbench of the register block drives it
and checks STATUS[1] cycle by cycle around the end of isolation. Faults
planted in the changed RTL must each fail one of the two. Each ECO
netlist is proved equal to the patched RTL. A GDS comparison of each level
with release 1.3, layer by layer, lists the layers that change and fails on
any base layer.

Release 1.5: a 1.0 GHz speed grade
----------------------------------

Release 1.5 is a second speed grade of the slice, with ``clk`` at 1.000 ns
(1.0 GHz) at SS, 0.63 V, 100 C. It has release 1.4's function in the same die
with the same pins and pin order, so the chip can place it in any of its four
slice sites in place of the 850 MHz grade. It is a new base: the RTL changes
where a path needs it, both levels are synthesized and laid out again, and
every mask is new. The 850 MHz grade stays release 1.4, which is rebuilt from
commit 198357b, and the head of the repository builds the 1.0 GHz grade.

What stays
~~~~~~~~~~

The following are release 1.4's and are the same in both grades:

* the function, release 1.4's change included (the transport error indicator
  drop on both links, STATUS[1] and its clear by CTRL[2]);
* ID, which reads 0x524D5802, and BUILD, which gives *L* = 8 and 24 programs
  per link;
* the register map, the ports, the die outline, the pins and the pin order;
* the slot schedule at the ports: the slot sample from the time count during
  *s*\ :sub:`k` - 6, arrival from the count 19 cycles before the first beat,
  the offer at the partition's port in *s*\ :sub:`k` + 3, the decision in
  *s*\ :sub:`k` + 4, the restamp offset at the port from *s*\ :sub:`k` + 11,
  the first beat in *s*\ :sub:`k` + 13, and the join, drop, free-slot and
  register-access cycles of section Slot schedule.

The grade is told apart by the part's marking, not by a register. The locked
testbench is cycle-exact at the ports: its model takes the slot grid from the
first output beat and holds every input, APB, isolation and output event to
its cycle in that grid. A latency of 9 would put the model's slot sample a
cycle away from the RTL's, so restamps and lateness calls on tick edges would
differ, and the reference delay of 20 that it needs would give the time path
a hold start of 16, which its 4-bit counter truncates to 0. Every cut of this
release therefore stays inside the cycles above.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Section Timing budgets derives the figures of the 1.0 GHz grade.

.. list-table:: The two grades
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - ``clk`` at SS
     - 1.176 ns (850 MHz)
     - 1.000 ns (1.0 GHz)
   * - uncertainty, setup and hold
     - 35 and 8 ps
     - 35 and 8 ps
   * - ``pclk`` and scan shift
     - 10 ns
     - 10 ns
   * - top port budgets
     - links 530 ps, time count 470 ps, output link 470 ps, APB 5 ns
     - the same
   * - left to a link pin register, to an output flop
     - 611 and 671 ps
     - 435 and 495 ps
   * - partition port budgets, each side
     - 588 ps
     - 500 ps
   * - chain port multicycles in the functional modes, setup and hold
     - 5 and 4
     - 6 and 5
   * - margins, every mode, each level and flat
     - setup 20 ps at SS, hold 5 ps at FF
     - the same
   * - throughput, one packet per 12-cycle slot
     - 106.6 Gb/s
     - 125.3 Gb/s
   * - time count, at most one change in
     - 31 cycles
     - 37 cycles

The time path's held value and counter serve at either clock with the delay
unchanged, because the delay of 19 cycles is shorter than both intervals.

The locked limits of both levels keep release 1.4's 1.176 ns for ``clk``. The
grade's period is set by the constraints (``core_period`` of 1,000 ps), from
which the partition's budgets, the crossing bounds and the chain-port
multicycles follow, and is held at sign-off by a goal on ``period_clk_ns`` of
at most 1.000 ns in each level's configuration.

Timing plan
~~~~~~~~~~~

Release 1.4's slowest paths take 1,114 ps in the partition, 1,122 ps at the
top and 1,134 ps in flat timing, uncertainty included (1.176 ns less the
setup slack of run 030). With the 20 ps margin at 1.000 ns they may take
980 ps, so the slowest must lose 134 to 154 ps, 12 to 14%. The 12-cycle loop
is idle in cycles 8 to 11, but the slot sample reaches the lane only at
*s*\ :sub:`k` and the port cycles above are fixed, so the idle cycles help
only work that needs no sample. Threshold voltage does the rest.

Release 1.4's RTL was synthesized and placed at 1.000 ns first, with the
final margins, scan flops, clock gates and derates, and every setup endpoint
under the margin was grouped by unit and by the register that starts it
(``make failing-endpoints``). That table, with each group's worst slack and
endpoint count, decided the RTL work and is kept in the record of run 032.
Each stage below was cut within the cycles that it already had, so no port
cycle moved. The RTL of the grade is frozen at commit 2452543, which run 033
placed again in the same way.

.. list-table:: Stages re-timed for 1.0 GHz, as built
   :header-rows: 1
   :widths: 22 20 58

   * - path
     - cycles
     - as built
   * - ingest's linear PCR, from the header registers (``header_base``,
       ``header_ext``) to ``info_pcr_value``
     - header loaded at the first beat; carry every cycle; value loaded at
       beat 11 and read at the commit, three cycles later
     - The low 12 bits of base x 300 + extension are summed from the header
       registers, and their 3-bit carry is registered every cycle
       (``pcr_carry``). The high 12 bits add the registered carry.
       ``info_pcr_value`` loads both halves at beat 11 only, as in release
       1.4. The header holds from the first beat to the next packet's first
       beat, and beat 11 comes at least 11 cycles after the first beat, so
       the registered carry at beat 11 is always that of the same header.
   * - the clock model's update, from the state word to the division
     - read in 1; steps in 2 and 3; error and first remainder in 4; digits
       in 5 to 9; write-back in 10
     - The state word is read in cycle 1, which the memory had free, in place
       of cycle 2. The low halves of dP and dA are subtracted from the read
       data in cycle 2 and their high halves in cycle 3, so no adder wider
       than 12 bits follows the read data. Cycle 4 registers the error's
       sign, a flag for \|e\| >= 1024 and three times dA, and loads the
       first partial remainder from the low ten bits of \|e\|. The division
       takes dA from its step register, which holds through cycles 5 to 9,
       and its registers have a clock gate open in cycles 4 to 9.
   * - the clock model's read data to the enqueue deadline
       (``join_deadline``)
     - budget read in 0; low half in 1; high half and join in 2
     - The budget is read in cycle 0, as in release 1.4. Cycle 1 adds the low
       12 bits of arrival and budget from the read data and registers the
       sum with its carry and the budget's high 10 bits. Cycle 2 adds the
       high half, and the link word and the head registers take the
       deadline in that cycle.
   * - the queue's free-slot map (``free_map``) to the allocation registers
     - *n*\ :sub:`0` + 4
     - The lowest free slot comes from a balanced tree of pairs over the
       85-slot map, seven levels deep, in place of a priority chain. The
       allocation registers still load in *n*\ :sub:`0` + 4 from the map as
       it stands then. With no slot free they load 0 and the packet is
       dropped as buffer full.
   * - the lane select, from the heads and *S*\ :sub:`k` to the offer
     - order in 10 and 11 of the slot before; 0 to 2, the offer registered
       in 2
     - The 24 heads form six groups of four. Cycle 10 registers the carry
       out of the low 12 bits of each pair's deadline difference within a
       group, and cycle 11 the sign of the high 12 bits, six order bits a
       group (``order``). Cycle 0 finds each head's lateness and marks the
       earliest non-late head of each group by that order. Cycle 1 compares
       the marked heads' deadlines in pairs of groups. Cycle 2 compares the
       three that remain and forms the winner's key beside the compare. The
       pair and group keys of release 1.4 are gone.
   * - ``rmx_sched``'s final compare between the lanes' registered offers
     - 4
     - The two 24-bit keys are compared as six 4-bit groups joined in a
       tree, in place of one less-than, which synthesis had built as a
       serial chain. The decision is registered in cycle 4 as before.
   * - the restamp's drift products (``product_low``, ``product_high`` to
       ``correction``) and division by 300 (``scaled_low``, ``scaled_high``
       to ``quotient``)
     - products in 5, correction in 6, offset in 7, division in 8 and 9,
       offset registered in 10
     - Release 1.4's form. Their worst endpoint,
       ``u_lane_a.u_select.correction``, was placed at +19.3 ps after the
       lane select's cut and is above the 20 ps margin at the frozen RTL
       (run 033), so the layout carries them. No stage can be added, because the offset must stand at the
       port from *s*\ :sub:`k` + 11, when beat 0 takes it.
   * - the beat-0 path from the buffer read to ``tx_*``
     - read in 9, restamped in 12, on ``tx_*`` in 13
     - Release 1.4's RTL. ``rmx_out`` already adds in carry-select form, so
       the layout closes the path by the placement of the beat and output
       registers and by threshold voltage.

The head order costs 6 comparators a group, 36 a lane, where a full order of
all 24 heads would take 276. The cuts add three clock gates to each lane
(the head order's two and the division's), which makes 97 register clock
gates a lane. No multicycle path is taken as a shortcut inside ``clk``.
Threshold voltage then follows: LVT on the paths whose slack stays under 10%
of the period (100 ps), and SLVT on those that still fail, with SLVT at most
32% of cells by the project's count (``make check-vt``).

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The die, the pins, the pin order and the partition's place stay release
1.4's unless the first placement shows a class of paths that needs the
partition's outline or pins moved. The top's pins never move.

In release 1.4 the skew over both levels' registers is 69.7 ps at SS (run
030), which would be 7% of the new period. The partition's tree is built to
an insertion delay that puts its registers' mean clock arrival within 10 ps
of the top's registers' mean, so that the skew over both levels' registers is
at most 50 ps at SS. The top's pin registers are clocked at or before the
mean arrival from which the port budgets count. That removes the cause of
release 1.4's 697 hold buffers on input ports, and at most 70 may remain,
each listed by the hold-cause report (``make hold-causes``).

Targets
~~~~~~~

.. list-table:: Targets of the 1.0 GHz grade against release 1.4's results (run 030)
   :header-rows: 1

   * - figure
     - release 1.4, measured
     - release 1.5, target
   * - ``period_clk_ns``, each level
     - 1.176
     - at most 1.000
   * - setup slack at SS, every mode
     - +53.6 ps top, +61.9 ps partition, +42.0 ps flat
     - at least +20 ps at each level and flat
   * - hold slack at FF, every mode
     - +12.5 ps top, +8.1 ps partition, +11.7 ps flat
     - at least +5 ps at each level and flat
   * - power on the workload's measurement window
     - 48.37 mW slice, 22.59 mW partition
     - at most 53.9 mW and 25.0 mW at 1.0 GHz
   * - cell area
     - 6,212.0 and 4,069.3 um2
     - at most 6,398 and 4,191 um2
   * - utilization on the same die
     - 54.1%
     - at most 56%
   * - throughput
     - 106.6 Gb/s, 12.000 cycles a packet
     - 125.3 Gb/s, 12 cycles a packet
   * - decision to first beat
     - 8 cycles
     - 8 cycles
   * - SLVT
     - 3.8% of cells
     - at most 32%
   * - skew over both levels' registers at SS
     - 69.7 ps
     - at most 50 ps
   * - hold buffers on the top's input ports
     - 697 (run 028, release 1.3's layout, which release 1.4 keeps)
     - at most 70

Power is measured over the workload's measurement window, from the
testbench's ``window_start_ns`` to its ``window_end_ns``: both links at line
rate, every program active and every slot filled, which is the peak workload
that the static drop limits are stated for. The power targets start from
release 1.4's power on that window (its layouts at 1.176 ns), less the fixed
SRAM power of the limits (24.8 mW for the slice, 12.4 mW for the partition),
which does not depend on the clock. The rest is scaled by the clock ratio
1.176, with 5% more for the grade's added cells and leakage, and the SRAM
power is added again::

   slice      (48.37 - 24.8) x 1.176 x 1.05 + 24.8 = 53.9 mW
   partition  (22.59 - 12.4) x 1.176 x 1.05 + 12.4 = 25.0 mW

The cell-area targets are release 1.4's plus 3%. With the taps and SRAMs of
the fixed outline (199 and 13,486 um2) they fill (6,398 + 4,191 + 199 +
13,486) / 44,265 = 54.8% of the core, within the 56%.

The die area, IR drop and cell ceilings keep the locked limits, IR drop at
the new power. Spare groups, spare crossings and revision cells are as in
release 1.3, with every standard cell within 30 um of a spare group of its
domain, and the metal-only trial runs on the new top. Coverage, mutants and
every project check are as for release 1.4, on the new build with the locked
testbench at 1.000 ns.

The locked testbench's 12 runs pass at 1.000 ns at both levels on the frozen
RTL (sign-off's bench, run 033). The figures of the targets table are
measured on the grade's layouts and are given in the record of run 034.
