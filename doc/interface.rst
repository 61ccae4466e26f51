Oeta-RMX interface
==================

This document gives what is seen at the ports and registers of ``oeta_rmx``
and at the boundary of its partition ``rmx_lane_b``, for the 1.0 GHz grade
(release 1.5). It is complete enough to verify the block from. The cycle
rules of the data path are in the plan (section Slot schedule), and are
repeated here only where a port needs them. At the ports the 850 MHz grade
(release 1.4) differs only in its clock period of 1.176 ns and in what
follows from it: the partition's port budgets of 0.588 ns and a time count
that changes at most once in 31 cycles. Every cycle given here holds for
both grades (specification, section Release 1.5).

Conventions
-----------

Cycle *n* is the clock period that begins at rising edge *n* of ``clk``. A
signal "during cycle *n*" is the value that the rising edge at the end of
cycle *n* samples. A beat is accepted in cycle *n* when ``tvalid`` and
``tready`` are both 1 during cycle *n*. Byte *i* of a beat is
``tdata[8i+7:8i]``, so byte 0 of the first beat is the sync byte. All outputs
come from registers. All functional inputs are sampled by a register next to
the pin.

Slot *k* begins at cycle *s*\ :sub:`k`, with *s*\ :sub:`k+1` = *s*\ :sub:`k`
+ 12. The first beat of the packet sent in slot *k* is on ``tx_*`` during
cycle *s*\ :sub:`k` + 13, so the slot grid can be read off the output link.

Ports of ``oeta_rmx``
---------------------

Budgets are input or output delays from the mean clock arrival at the
registers, as maximum over minimum. Every data input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - edge
     - budget (ns)
     - function
   * - ``clk``
     - in
     - south
     - clock
     - core clock, 1.0 GHz (1.000 ns)
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - core reset, active low; asserts at once, released through a
       synchronizer
   * - ``pclk``
     - in
     - south
     - clock
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - south
     - asynchronous
     - APB reset, active low; asserts at once, released through a
       synchronizer
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[15:0]``, ``pwdata[31:0]``
     - in
     - south
     - 5.0 / 0
     - APB requester signals, on ``pclk``
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - south
     - 5.0 / 0
     - APB completer signals, on ``pclk``
   * - ``rxa_tdata[127:0]``, ``rxa_tkeep[15:0]``, ``rxa_tid[3:0]``,
       ``rxa_tlast``, ``rxa_tvalid``
     - in
     - west, south half
     - 0.530 / 0
     - input link A; ``tid`` is the stream number
   * - ``rxa_tready``
     - out
     - west, south half
     - 0.470 / 0
     - 1 when link A's lane accepts beats
   * - ``rxb_*``
     - same
     - west, north half
     - same
     - input link B, the same set
   * - ``time_count[41:0]``
     - in
     - west, at the seam
     - 0.470 / 0
     - system time in PCR form: bits 41 to 9 the 90 kHz base, bits 8 to 0
       the extension (0 to 299); it changes at most once in 37 cycles, and a
       change may be of any size
   * - ``tx_tdata[127:0]``, ``tx_tkeep[15:0]``, ``tx_tlast``,
       ``tx_tvalid``, ``tx_tuser``
     - out
     - east
     - 0.470 / 0
     - output link, without ``tready``
   * - ``b_isolate``
     - in
     - south
     - 0.300 / 0
     - 1 clamps every output of domain B and holds link B's lane in reset;
       synchronous to ``clk``
   * - ``test_mode``
     - in
     - south
     - static
     - 1 in scan test; opens the clock gates of the CAM keys. Each
       ``clk`` cycle with ``test_mode`` at 1 loads every CAM key of a lane
       that is out of reset with the write data of the last APB access to
       that lane's window, reads included, so software writes the keys
       again after scan test. Every other clock gate opens with
       ``scan_en``
   * - ``scan_en``
     - in
     - south
     - 5.0 / 0 (shift)
     - scan shift enable; opens every clock gate but the CAM keys'
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - south
     - 5.0 / 0 (shift)
     - scan chains: 0 to 7 on ``clk`` in the always-on domain, 8 on
       ``pclk``, 9 to 16 in domain B

``b_isolate`` has a budget in mode ``func`` because it feeds the clamps
without a register, and a clamp output is captured by ``clk`` registers in the
same cycle. The power controller must drive it from a ``clk`` register.

Input link
----------

A packet is the run of accepted beats from the first beat after the previous
``tlast`` (or after the lane leaves reset) up to and including the next beat
with ``tlast``. A packet is well framed when it has exactly 12 beats, byte 0
of its first beat is 0x47, bit 7 of byte 1 (the transport error indicator,
``tdata[15]`` of the first beat) is 0, ``tkeep`` is 0xFFFF on beats 0 to 10
and 0x0FFF on beat 11. A packet with the indicator set is dropped exactly as
one with a wrong sync byte is, and counted once under framing error, on both
links. Release 1.3 and earlier forward such a packet. ``tid`` is read on the first beat only. ``tkeep`` bytes that are 0
carry no data and are sent as 0.

``rx*_tready`` is 0 while the lane behind it is in reset, in memory test, or
isolated (link B), and 1 otherwise. The lane never applies back-pressure
otherwise: a packet that cannot be stored is dropped and counted. A beat
accepted in the cycle in which ``b_isolate`` rises is discarded with the rest
of link B's state.

Output link
-----------

``tx_tvalid`` is 0 from reset until the first slot's packet and then stays 1:
one 12-beat packet per slot, a null packet when nothing is due. ``tx_tlast``
marks beat 11. ``tx_tkeep`` is 0xFFFF on beats 0 to 10 and 0x0FFF on beat 11,
whose bytes 12 to 15 are 0. ``tx_tuser`` is 0 except on beat 11 of a link-B
packet of which some beat was clamped (below).

A null packet has the header bytes 0x47, 0x1F, 0xFF, 0x10 (PID 0x1FFF,
payload only, continuity counter 0) and 0xFF in bytes 4 to 187.

A sent packet carries the received bytes with two changes in its first beat:
the 13-bit PID in bytes 1 and 2 is the output PID of its CAM entry (the other
bits of those bytes are kept), and a PCR in bytes 6 to 11 is restamped
(plan, section Restamp). A packet carries a PCR when its adaptation field
control has bit 1 set, the adaptation field length (byte 4) is at least 7 and
the PCR flag (byte 5, bit 4) is set.

Isolation of domain B
---------------------

``b_isolate`` forces every output of ``rmx_lane_b`` to 0 at the clamps in the
same cycle, and its registered copy, which reset sets, holds link B's lane in
synchronous reset. While the registered copy is 1, the scheduler ignores link
B. The power controller must assert ``b_isolate`` before it removes VDD_B, keep
it asserted for at least 32 cycles, and release it no earlier than 16 cycles
after VDD_B is back.

Outcomes at isolation:

* Link B cannot win slot *k* if ``b_isolate`` is 1 during cycle
  *s*\ :sub:`k` + 3.
* Beat *b* of a link-B packet sent in slot *k* is sent as all zeros when
  ``b_isolate`` is 1 during cycle *s*\ :sub:`k` + 11 + *b*; ``tkeep``,
  ``tlast`` and the beat count are unchanged, and ``tx_tuser`` is 1 on beat 11
  when any beat of the packet was zeroed.
* Every link-B packet not yet granted, received in part or queued, is lost,
  with link B's configuration. Link B's counters in the top keep their values.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value: both lanes with
       their queues, configuration and clock state, the scheduler, the output
       stage and all counters. ``rx*_tready`` and ``tx_tvalid`` are 0 until
       the lanes have left reset. A pulse of any length, one with no ``clk``
       edge in it included, resets the block as a long one does. An APB
       access in progress or started while it is asserted, or while its
       release has not reached ``pclk``, ends with PSLVERR and has no effect
       beyond the reset. The exception is an access whose response has
       reached ``pclk`` by the first ``pclk`` edge after ``rst_n`` falls:
       it ends with OKAY and its whole read data. The APB side keeps its
       state.
   * - ``presetn``
     - Only the APB side returns to reset. Traffic and configuration are
       untouched. An access that was in progress is performed at most once;
       none is repeated. The first access after release waits in wait states
       until the APB side has left reset.
   * - ``b_isolate``
     - Link B's lane only, as in Isolation of domain B.

After ``rst_n`` is released, slot 0 begins with the first cycle after the
internal reset, and ``tx_tvalid`` rises at *s*\ :sub:`0` + 13. The first beat
offered when ``rx*_tready`` first rises is accepted and processed like any
other.

APB
---

APB accesses take wait states (``pready`` 0) while the request crosses to
``clk`` and back. Registers are 32 bits wide and word aligned; ``paddr[1:0]``
and ``pprot``-style attributes are not used. A read of an unmapped address
returns 0 and a write to one is ignored, both with OKAY. Every address from
0x1000 to 0x13FC targets link A's lane, and every address from 0x2000 to
0x23FC link B's, whether a register is mapped there or not.

An access ends with PSLVERR and has no effect when:

* ``clk`` is in reset at any time during the access (see Resets);
* it targets a lane in memory test;
* it targets link B's lane and the registered isolation was 1 in any cycle
  from 16 cycles before the lane access is issued until its data returns.

Otherwise an access to link B's lane returns correct data with OKAY. Near an
isolation edge either outcome can occur, but never wrong data with OKAY.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x524D5802: [31:8] 0x524D58, [7:0] revision (0x02; 0x01 in release
       1.3 and earlier)
   * - 0x0004
     - BUILD
     - RO
     - [7:0] programs per link, [15:8] latency L (8)
   * - 0x0008
     - CTRL
     - WO
     - write 1 to [0] starts link A's memory test, to [1] link B's, to [2]
       clears STATUS[1]; bits act together; reads 0. A start issued in slot
       *k* is ignored when that lane's test runs during *s*\ :sub:`k` + 6,
       and for link B when the registered isolation is 1 during
       *s*\ :sub:`k` + 3 or *s*\ :sub:`k` + 4. A running test then goes on,
       and no bit of MEMORY FAILS is cleared.
   * - 0x000C
     - STATUS
     - RO
     - [0] isolation (registered copy), [1] link B power lost, [4] A test
       busy, [5] A test done, [6] A test failed, [8] B test busy, [9] B test
       done, [10] B test failed; reset 0x00000003
   * - 0x0010 to 0x0028
     - counters A
     - RO, write clears
     - accepted, framing error, unknown PID, unconfigured program, buffer
       full, late drop, sent (one word each, in this order)
   * - 0x0030 to 0x0048
     - counters B
     - RO, write clears
     - the same for link B
   * - 0x0050
     - NULLS
     - RO, write clears
     - null packets sent
   * - 0x1000 + 4 *i*
     - A CAM key *i*
     - RW
     - [31] valid, [16:13] stream, [12:0] PID; *i* = 0 to 63; reset 0
   * - 0x1100 + 4 *i*
     - A CAM result *i*
     - RW
     - [20] enable, [19] PCR PID, [18:13] program, [12:0] output PID; reads
       0 until written
   * - 0x1200 + 4 *p*
     - A program *p*
     - RW
     - [31] configured, [21:0] delay budget in 27 MHz ticks; reads 0 while
       not configured; *p* below the programs per link
   * - 0x1300 + 4 *p*
     - A clock *p*
     - RO
     - [17:16] clock state count, [10:0] drift estimate (two's complement,
       2\ :sup:`-24` a unit)
   * - 0x13FC
     - A MEMORY FAILS
     - RO
     - [6:0] one bit for each SRAM of link A's lane that failed its memory
       test, as in Memory test results; reset 0
   * - 0x2000 to 0x23FC
     - link B's lane
     - as A
     - the same layout at 0x2000

Bits outside the listed fields read 0 and ignore writes.

Counters are 32 bits and wrap. The data of a clearing write is ignored. A
packet dropped by ingest counts once, under the first reason that applies in
the order framing error, buffer full, unknown PID, unconfigured program.
"Accepted" counts packets that join a queue; "sent" counts granted packets.

Link B power lost
-----------------

STATUS[1] tells software that link B's lane has been held in reset by
isolation since the bit was last cleared, so that link B's CAM and programs
must be loaded again. It is defined by the registered isolation (STATUS[0]),
not by the lane's reset, which follows it two cycles later.

* The bit is set in every cycle in which the registered isolation is 1. The
  registered isolation is 1 during ``rst_n``, so the bit reads 1 after reset.
* A write with CTRL[2] set clears it in the cycle in which the write is
  issued to the top registers, unless the registered isolation is 1 in that
  cycle, when the bit stays 1. Such a write may carry CTRL[0] and CTRL[1],
  which act as they do alone.
* It is on ``clk`` in the always-on domain and is not changed by ``presetn``.
  A short isolation pulse, which a poll of STATUS[0] can miss, still sets it.

After domain B has been switched off and on, or whenever STATUS[1] reads 1,
software reads STATUS[1], loads link B's CAM keys, CAM results and programs
again, and then writes CTRL[2] = 1. An isolation that starts during the
reload and ends before that write is cleared by it with the rest; software
that must see such a pulse writes CTRL[2] = 1 first, reloads, and reads
STATUS[1] again, reloading once more while it reads 1. Release 1.3 and
earlier have no STATUS[1] and ignore CTRL[2].

Memory test results
-------------------

MEMORY FAILS (0x13FC for link A, 0x23FC for link B, from release 1.1) has one
bit for each SRAM of the lane. A bit is set when the test's compare of a word
read from that SRAM finds it different from the value written, in the cycle
in which STATUS's failed bit is set, and it stays set after the test ends.
Every bit is cleared when the lane's test starts (the CTRL write) and when the
lane is reset. STATUS's failed bit is always the OR of the seven bits. A
write is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - bit
     - SRAM
     - instance in the lane
   * - 0
     - CAM results, 64 x 21
     - ``u_cam.u_result.u_macro``
   * - 1
     - clock model state, 128 x 64
     - ``u_clock_model.u_state.u_macro``
   * - 2
     - descriptors, 256 x 64
     - ``u_queue.u_descriptor.u_macro``
   * - 3 to 6
     - buffer banks 0 to 3, 256 x 128
     - ``u_queue.g_bank[0].u_buffer.u_macro`` to ``g_bank[3]``

The register obeys the rules of APB. A read while the lane's test runs ends
with PSLVERR and returns 0, so the register is read once STATUS shows the
test done. For link B a read ends with PSLVERR while the registered isolation
is 1 or was 1 in the 16 cycles before the read. Power returning to domain B
resets link B's lane, so its register reads 0 until its next test.

When a CTRL write issued in slot *k* starts a lane's test, beats 9 to 11 of
that lane's packet of slot *k* - 1 and every beat of its packet of slot *k*
are sent as zeros. ``tx_tkeep`` and ``tx_tlast`` are unchanged, the zeros do
not set ``tx_tuser``, and both packets count as sent.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two lanes offer equal deadlines
     - link A wins
   * - two programs of one lane have equal head deadlines
     - the lower program number wins
   * - several late heads in one lane
     - the lowest program number is dropped; one drop per lane per slot
   * - a program's only packet is granted or dropped in the slot in which a
       new packet joins the same program
     - the new packet becomes the head; nothing is lost (plan, Queues)
   * - a buffer read and an ingest write to one bank in one cycle
     - cannot occur: writes never use a bank's read phase
   * - a CAM lookup and an APB access to the CAM results in one cycle
     - the APB access goes first; the lookup waits one cycle
   * - no free slot when a packet starts
     - the packet is dropped and counted as buffer full
   * - a CAM hit on a program that is not configured, or at or above the
       programs per link
     - the packet is dropped and counted as unconfigured
   * - a CAM miss, or a hit on an entry whose enable is 0
     - the packet is dropped and counted as unknown PID
   * - two CAM keys match
     - the lower entry number wins
   * - an APB access at isolation, or at ``rst_n`` or ``presetn``
     - as in APB and Resets
   * - a configuration write while the program has packets in flight
     - packets whose first beat arrives after the write's ``pready`` use the
       new value; for earlier ones either value may be used
   * - a counter write in the cycle of an event
     - the counter is cleared and the event is lost
   * - a write of CTRL[2] issued while the registered isolation is 1
     - STATUS[1] stays 1 (Link B power lost)

Partition ``rmx_lane_b``
------------------------

``rmx_lane_b`` wraps one ``rmx_lane``. Every functional port is a register on
both sides of the boundary, so each side has half the period: inputs carry a
0.500 ns input delay and outputs a 0.500 ns output delay at the partition's
own sign-off. ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and
``test_mode`` are not registered.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - timing at the lane's registers (cycle *s*\ :sub:`k` + *c* is slot cycle
       *c*)
   * - ``clk``
     - in
     - core clock
   * - ``rst``
     - in
     - synchronous reset, active high; the lane's entry register holds it one
       cycle after the top drives it
   * - ``rx_valid``, ``rx_data[127:0]``, ``rx_keep[15:0]``, ``rx_tid[3:0]``,
       ``rx_last``
     - in
     - an accepted beat; a beat accepted at the pin in cycle *n* is in the
       lane's entry register during *n* + 2
   * - ``rx_ready``
     - out
     - 0 in reset and memory test; ``rx_valid`` is 1 during *m* only if
       ``rx_ready`` was 1 during *m* - 2
   * - ``arrival_ref[23:0]``
     - in
     - the lane's entry register holds lin(``time_count`` during *m* - 21)
       during cycle *m*, so it stamps a beat accepted in *n* with the
       reference of cycle *n*
   * - ``slot_cycle[3:0]``, ``slot_sample[23:0]``
     - in
     - the entry registers hold *c* during *s*\ :sub:`k` + *c*, and
       *S*\ :sub:`k` during the whole of slot *k*
   * - ``offer_valid``, ``offer_key[23:0]``
     - out
     - the lane's offer for slot *k* during *s*\ :sub:`k` + 3: its earliest
       non-late head, key = deadline - *S*\ :sub:`k` modulo 2\ :sup:`24`
   * - ``grant``
     - in
     - in the entry register during *s*\ :sub:`k` + 6 when the lane won
       slot *k*
   * - ``beat_data[127:0]``
     - out
     - beat *b* of the granted packet during *s*\ :sub:`k` + 11 + *b*, with
       bytes 12 to 15 of beat 11 at 0; 0 in every other cycle
   * - ``pcr_valid``, ``offset_base[15:0]``, ``offset_ext[8:0]``
     - out
     - the granted packet's PCR flag and restamp offset (quotient and
       remainder by 300) from *s*\ :sub:`k` + 11 to *s*\ :sub:`k` + 22; 0
       when the lane was not granted
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - a register access, in the entry register during *s*\ :sub:`k` + 6;
       ``cfg_addr`` is the word index within the lane's window
   * - ``cfg_rdata[31:0]``
     - out
     - read data during *s*\ :sub:`k` + 9 for a read of slot *k*; 0 in
       every other cycle
   * - ``ev_accepted``, ``ev_framing``, ``ev_unknown_pid``,
       ``ev_unconfigured``, ``ev_buffer_full``, ``ev_late_drop``
     - out
     - one-cycle event pulses, one per packet
   * - ``bist_start``
     - in
     - one-cycle pulse that starts the memory test
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - memory test state; ``bist_busy`` is 1 for 2,562 cycles from the cycle
       after ``bist_start`` is in the entry register; done and failed hold
       until the next start or reset
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan controls and chains; ``scan_out`` passes clamps in the top
   * - ``spare_out[3:0]``
     - out
     - reserved, 0; driven by a tie-low cell, passes ``u_clamp_spare`` in the
       top, whose output is open
   * - ``spare_in[3:0]``
     - in
     - reserved; driven by a tie-low cell in the top, open in the partition

Revision byte and spare crossings
---------------------------------

The low byte of ID is the revision, which reads 0x02 (0x01 in release 1.3
and earlier). Each bit is taken
from one of a pair of tie cells beside the register block
(``u_regs.g_revision[i].u_high`` and ``.u_low``), so a later release can set
the revision by a change in metal alone: the bit's load moves from one cell
of its pair to the other.

The spare ports of ``rmx_lane_b`` stand on its south edge, 5 to 35 um from
its west corner, and carry the same 0.500 ns budgets as every other
functional port. A metal-only fix may connect:

* to ``spare_out[i]``, the output of a register inside the partition, in
  place of its tie-low cell; at the top, the output of ``u_clamp_spare``
  bit *i* then drives a register or the logic in front of one, and reads 0
  while ``b_isolate`` is 1;
* to ``spare_in[i]``, the output of a register at the top, in place of its
  tie-low cell; inside the partition, the port's net then drives a register
  or the logic in front of one.

Spare cells for such a fix lie in groups over both levels, and the hand-off
lists them (Integration notes).
